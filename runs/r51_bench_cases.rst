.. ----------------------------------------------------------------------
.. r51_bench_cases.rst    Walker bound, directed reset case, resume figure
.. ----------------------------------------------------------------------

R51 Walker bound, directed core reset case and resume figure
============================================================

Three weaknesses of the testbench were left after release 1.0: mutant
103 of the tile survived, the core reset case of R19 and R30 was
reached only by chance seeds, and the resume figure read -1 cycle. All
three were mended in the testbench and the specification. The RTL is
the released one, unchanged. No layout run was made for this record.
The runs below used the R46 and R47 layouts for the netlist runs.

1 Walker time on planes outside the TOF window
----------------------------------------------

Mutant 103 lets a walked plane outside the TOF window wait on a pending
record. A tube alone takes the same time with and without it: a y-major
tube through 32 planes with its window on planes 8 to 23 takes 457
cycles on both, against 433 for the same tube cut to its window, which
is 3 cycles for each of the eight leading outside planes. The mutant
shows only in a run of tubes, where the outside planes of the next tube
wait for the words of the tube before instead of overlapping them.

Specification 6.1 now states the walker's time on such a plane: three
cycles, overlapping the issue of the last two window planes' words, so
that each tube after the first in a run costs at most 3 cycles a
skipped plane, less those words, plus one slot rotation (8 cycles),
beyond the same tube cut to its window. The registers run checks this
on each tile alone, with a run of three tubes cut at both ends (16
outside planes, 336 words each) against three tubes cut to the window.
Its bound is 2 x (3 x 16 - 21 - 21 + 8) = 28 cycles, with the planes
and words taken from the model. A guard fails the run if the test tube
is not cut at both ends or if the word counts differ.

The figures were the same on all eight tiles.

==================  ==============  ==================  ================  =====
RTL                 run of 3, cut   run of 3, trimmed   beyond the first  bound
==================  ==============  ==================  ================  =====
released            1,165           1,121               20                28
mutant 103          1,201           1,121               56                28
==================  ==============  ==================  ================  =====

On a copy with ``tests/cases/mutants/mutant_103.patch`` the registers
run failed once for each tile::

  tile 3: 16 planes outside the TOF window cost a run of 3 tubes 56 cycles beyond the first tube, more than 28

Sign-off's mutant check on the tile (``--only mutants``, 542 s) now
lists 103 as caught by the registers run: 28 of 30 caught with 3 proved
equivalent, and 20 of 20 control mutants. The bench passed at both
levels (15 of 15 and 17 of 17 items), and the tile's netlist runs
(``--only gatesim``, 24 of 24) printed 20 against 28 on every tile.
The bound covers one geometry, an axis-parallel y-major tube cut evenly
at both ends. x- and z-major tubes and uneven cuts are not checked, and
the released RTL has 8 cycles of margin.

2 Directed core reset case
--------------------------

reset_core now ends, on every seed, with a directed case after its
random part, whose draws are unchanged. An x line over voxels 0 to 3
of row y = 0, z = 0 falls in bank 0, row 0. The case picks the offset
in the corner voxel whose share of word 0 is largest in the model, runs
a stream of these events in back mode and resets the core 0.1 ns after
the edge on which one is accepted. After the clear, a full unload must
read zero. A second unload leaves beat 0 on offer, the corner event
waits at ``evt_valid``, and ``MODE`` is written back to back-projection.
Exactly one event must be taken between the write's request and its
acknowledge, and a last unload is compared with the model, the event's
share in beat 0 included. Each of these steps fails the run if it did
not happen, and each was seen failing on a copy that weakened it.

With the bookkeeping fix of R43 reverted (the beat dropped from the
model at the acknowledge), the case fails on every seed from 1 to 100,
against 3 of 100 before. At seed 2, whose random part passes::

  BENCH FAIL [12383000] unload beat 0 voxel (0,0,0): 00007716, expected 00000000

On the released bench all 100 seeds passed, and so did the bench of
both levels and the tile's netlist runs (24 of 24). The case adds 3,468
cycles to each reset_core run (from 11,521 to 14,989). That the
contribution is in flight at the reset is shown from the port timing
alone, since the same bench runs on the netlists. On the RTL the
first write of bank 0, row 0 comes 91 cycles after a lone corner
event's acceptance, and about 16 corner events had not reached it at
the reset.

3 Resume figure
---------------

``idle_resume_cycles`` was a tube's latency after idle less its latency
with the clocks forced on. The testbench waited for a slot phase at a
falling edge and then queued the probe event, while the event driver
also woke at that falling edge. When the driver ran first, the event
was offered one cycle later in the slot rotation, and the tube met its
banks one slot earlier: 466 cycles against 467. A trace of both runs
showed tile 0 taking the event two cycles after the event port in each,
so the difference never held the resume.

Both probes are now queued at a rising edge, and both latencies read
467 cycles (both 16-event bursts 520). A first version of the figure
counted the edges from the event port's acceptance to each tile's own
capture through a probe bound to every ``torp_tile``. It read 2 cycles
on every tile, on the RTL and on both netlists, as
tests/resume_monitor.sv does, but sign-off's design check rejects a
bench that reaches inside the design::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/torp_cluster_tb.sv:2539 bind torp_tile

The capture itself is therefore left to the own resume check, and the
bench reads what a stopped clock costs at the ports. Each tile is
enabled alone, its clock forced on through the 1687 network, and the
probe tube timed at one slot phase. The force is then released, the
tile's root gate is seen closed in ``TILE_STATUS``, and the same tube is
timed again. ``idle_resume_cycles`` is the largest difference over the
eight tiles. A tile captures at E2 with its clock running (7.2), so the
four-cycle resume of the specification leaves at most 2 cycles for idle
to add, and the run fails above that.

======================================  ==========================  ==========
run                                     figure                      result
======================================  ==========================  ==========
bench, RTL, cycles added by idle        0 on each tile              pass
copy with the limit at -1 cycle         0                           fails
own check-idle, R46 netlists            resume 2 cycles             pass (R46)
bound probe, RTL and both netlists      2 on each tile              rejected
                                                                    by the
                                                                    design
                                                                    check
======================================  ==========================  ==========

The tiles' latencies ran from 464 to 470 cycles with the clock forced,
and each was the same after idle. The copy with the limit at -1 failed
with ``a stopped tile clock adds 0 cycles to a tube, more than -1``.
The figure counts clock edges in zero-delay runs. The enable path's
delay is left to timing sign-off. Wake-ups from table writes are not
counted.
