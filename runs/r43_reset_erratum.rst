.. ----------------------------------------------------------------------
.. r43_reset_erratum.rst    Accumulator word after a core reset
.. ----------------------------------------------------------------------

R43 Accumulator word after a core reset
=======================================

The reset_core run of release 1.0 failed on some seeds with an unload
reading a nonzero word at row 0 of bank 0 or bank 1 after a core reset
in the middle of back-projection. The testbench also ran ``clk_core`` at
938 ps instead of the constraints' 0.937 ns, because the period was
rounded twice. At 938 ps the plain run (seed 1) passed, and at
0.937 ns it failed. This record traces the word to its write and finds
the fault in the testbench's bookkeeping. The RTL and the reference
model are correct, and no ECO is needed.

1 Clock period
--------------

The bench now converts the period with a single rounding to the 1 ps
step, so ``+period_ns=0.937`` gives 468 ps high and 469 ps low. It
times 1,000 rising edges of its own clock after the fourth and fails
when the total differs from the requested period by half a step or
more. Every run prints the figure, and a run that ends before the
measurement fails.

.. code-block:: text

   clk_core period 937.000 ps over 1000 cycles, 937.000 ps requested
   BENCH FAIL [941000] clk_core period 938.000 ps, requested 937.500 ps

The second line is the check on a period that the 1 ps step cannot
hold (``+period_ns=0.9375``). The sign-off bench check reads the same
run as ``period_ns is 0.937; the runs applied 0.937 ns``.

2 Trace
-------

Seed 1 was run at 0.937 ns in a scratch copy of the bench with display
probes on the accumulator macros' row 0, the coalescers, the crossbar,
the tile ports, the reset leaves and the reference model's
contributions. Cycles count rising ``clk_core`` edges from time zero.
``rst_core_n`` falls after edge 5650 and rises after edge 5671.

.. code-block:: text

   PROBE c5654 core_rst_n leaves 00000000000 (rst_core_n pin 0)
   PROBE c5655 clear_busy 1
   PROBE c5675 core_rst_n leaves 11111111111 (rst_core_n pin 1)
   PROBE c5677 bank0 row0 WRITE 00000000000000000000000000000000 src bist=1 retire=0 unload_zero=0 | spine_rst_n=1 clear_busy=1 bist_row=1
   PROBE c5931 clear_busy 0
   PROBE c6013 mode 4
   PROBE c6019 bank0 row0 READ bist=0 retire_ce=0 unload_read=1
   PROBE c6021 bank0 row0 WRITE 00000000000000000000000000000000 src bist=0 retire=0 unload_zero=1 | spine_rst_n=1 clear_busy=0 bist_row=0
   PROBE c7064 bank0 row0 READ bist=0 retire_ce=0 unload_read=1
   PROBE c7066 bank0 row0 WRITE 00000000000000000000000000000000 src bist=0 retire=0 unload_zero=1 | spine_rst_n=1 clear_busy=0 bist_row=0
   PROBE c7081 mode 3
   PROBE model event 9760005d voxel 1 contribution 0000000000000ed2
   PROBE c7087 top accepts event 9760005d
   PROBE c7089 port0 takes event 9760005d
   write 0004 = 00000003, requested at cycle 7069, acknowledged at 7098
   PROBE model event 9760005e voxel 1 contribution 0000000000000570
   PROBE c7180 bank0 xbar request row0 from port 0 back_mode=1 granted=1101 data=008470372600ed200000
   PROBE c7181 bank0 coalescer lookup row0 data 008470372600ed200000 hit=0000 allocate=1 tail=0 head=0 occ=0 phase=0
   PROBE c7183 bank0 row0 WRITE 000008470000372600000ed200000000 src bist=0 retire=1 unload_zero=0 | spine_rst_n=1 clear_busy=0 bist_row=0
   PROBE c7198 bank0 row0 WRITE 000008a500003b150000144200001a89 src bist=0 retire=1 unload_zero=0 | spine_rst_n=1 clear_busy=0 bist_row=0
   BENCH FAIL [7699000] unload beat 0 voxel (1,0,0): 00001442, expected 00000570

The clear wrote row 0 two cycles after the reset leaves were released,
and the first unload after the reset read it as zero and passed. Once
its 1,024 beats were taken, the image port read beat 0 again, offered
it and cleared its words (cycle 7066), as the specification defines
for a beat left on offer (section 7.9). The bench then wrote ``MODE`` = back. The event
that the bench had queued at the core reset (9760005d) was accepted at
cycle 7087, six cycles after the mode took effect in the core and
eleven before the register port's acknowledge. Tile 0 walked it, and
the coalescer of bank 0 retired its contribution into row 0 at cycle
7183, 1,508 cycles after the reset was released and 1,252 after the
clear ended. Neither the reset nor the clear can stop this write,
because it belongs to an event accepted after both.

The reference model added the same contribution (0xED2 to voxel 1) at
the acceptance. The bench, however, dropped the beat left on offer from
the model only when the ``MODE`` write was acknowledged, which cleared
the model's voxels 0 to 7 after the event had added to them. The model
was left with 0x570 from the next event (9760005e) where the macro held
0xED2 + 0x570 = 0x1442.

The same holds on every failing seed. On each, the difference between
the word read and the word expected equals the model's own
contribution, to that voxel, of the event queued at the core reset, and
that event was accepted 11 to 12 cycles before the acknowledge.

=====  =====  ========  ========  ==============  ==============
seed   voxel  read      expected  request, ack    event accepted
=====  =====  ========  ========  ==============  ==============
1      1      00001442  00000570  7069, 7098      7087
30     4      000002e6  00000000  7030, 7060      7048
42     3      0000e7ad  00000000  7201, 7231      7219
103    6      00000726  00000000  7316, 7346      7334
148    0      00003f67  00000000  7107, 7137      7125
164    4      0001701d  00000000  7265, 7295      7283
=====  =====  ========  ========  ==============  ==============

The event hits beat 0 only when its random line passes the slab corner
at y = 0, z = 0, which is why about one seed in 27 failed. Which seeds
fail depends on the period, because the bench draws random numbers in
every cycle that the result port is throttled.

3 Fix
-----

The bench now drops an unload beat left on offer from the model at the
``MODE`` write's request. The beat's words are already clear in the
macros at that point, and the host takes no beat while the write is
outstanding, so the beat index is the same at the request and at the
acknowledge. The beat counters still restart at the acknowledge.
Nothing in rtl/ or model/ changed.

Seed 30 joins the plain reset_core run in the sign-off runs of both
levels, which makes twelve, the most that a bench may have. The other
failing seeds of 1 to 400 run in ``make bench``.

4 Results
---------

The table below lists the reset_core seeds that failed before and after
the bookkeeping fix, each bench built with the released RTL.

==========  ===========  ========================================  ==========================
period      seeds        before (failing)                          after (failing)
==========  ===========  ========================================  ==========================
938 ps      1 to 200     12: 20 49 59 80 83 93 112 128 144 155     0
                         182 198
937 ps      1 to 200     6: 1 30 42 103 148 164                    0
937 ps      201 to 400   9: 206 215 235 273 287 298 339 344 355    0
937 ps      401 to 1000  22: 438 440 476 516 526 574 583 641 648   0
                         675 715 763 768 801 815 825 840 842 897
                         903 923 974
==========  ===========  ========================================  ==========================

"Before" at 938 ps is the bench of release 1.0. "Before" at 937 ps is
the bench with the period fix alone. The other ten runs, each over
seeds 1 to 30 at 0.937 ns, passed on both benches (300 runs each).
``make bench`` passed all 25 runs (9.6 s). ``signoff run
signoff/torp_tile.toml --only bench`` passed 15 of 15 items in 109 s,
with the entry ``+test=reset_core +seed=30`` run as
``test=reset_core,seed=30`` and both plusargs on its command line.

5 Not checked
-------------

The cluster's sign-off bench check was not run, nor were coverage,
mutants or the gate-level runs with the new period. The netlist checks
of ``tests/checks.mk`` take the bench's default period and now run at
937 ps, and were not repeated. The idle run's ``idle_resume_cycles``
reads -1 at 937 ps where it read 0 at 938 ps. The case is covered only
by seeds whose event passes the corner, and a change to the bench's
random draws can move it to other seeds. A directed event through beat
0 at the core reset would cover it on every seed, and was not added.
