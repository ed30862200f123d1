.. ----------------------------------------------------------------------
.. r07_netlist_checks.rst    Scan, reset and idle checks on the netlists
.. ----------------------------------------------------------------------

R07 Scan, reset and idle checks on the final netlists
=====================================================

The project's own simulation checks (``make check-scan-shift``,
``check-reset-x`` and ``check-idle``, in ``tests/checks.mk``) were run on
the final netlists below, with the kit's cell models and the project's
SRAM models. The checks copy each netlist and layout before they start
and note what they ran on in ``run.txt`` beside their logs.

=============  ================================  ==================  ===================
level          netlist                           sha256 (first 16)   written
=============  ================================  ==================  ===================
torp_tile      build/flow/torp_tile/final.v      812093c36d057361    2026-12-22 08:04:08
torp_cluster   build/flow/torp_cluster/final.v   070a002bb1254c2d    2026-12-22 07:29:39
=============  ================================  ==================  ===================

The repository stood at commit 663a5f7 with local RTL and bench changes
of other work in the tree. The cluster netlist was laid out against the
views of an earlier tile, whose ports are the same, so the two netlists
link and are simulated together.

1 Scan shift
------------

With ``scan_en`` and ``test_mode`` high and clk_core and clk_cfg on one
100 MHz shift clock, a pseudo-random pattern was shifted through every
chain. The chain lengths are traced in the netlist from ``scan_in``
through the SI and QN pins. Every flop starts unknown, so a chain must
show X for exactly its length and then the pattern. Every chain passed
at both levels.

=============  ======  ========================================  ==========  =======
level          chains  lengths (flops)                           core spread verdict
=============  ======  ========================================  ==========  =======
torp_tile      4       1806, 1806, 1806, 1803                    0.2%        PASS
torp_cluster   39      tiles 1806 or 1803, top 1680 (5), 1676,   7.2%        PASS
                       clk_cfg 77
=============  ======  ========================================  ==========  =======

The 10% balance is judged over all clk_core chains at the cluster's
ports, since a tester shifts them together. It depends on the tile's
flop count: with the tile netlist of 07:23 (1853 flops a chain) the
spread was 9.6%, and the routed tile of 06:56 traced at 1920 a chain,
which would have given 12.7% against the top's 1676. The flow's own
floorplan check judges each level's chains alone and would not see this.

The kit's cell models have no delays. Without a clock-to-output delay a
flop on a later clock branch can take its neighbour's new value on the
same edge, and the tile chains showed their first known bit one shift
early in a run without it. Every flop is therefore given 20 ps from
clock to output through ``tests/cases/flop_delays.sdf``.

2 Reset from X
--------------

The cluster starts with every flop unknown and its data inputs unknown.
The three resets are applied together, then the core, configuration and
test resets each alone with a register read pending. Every control
output (``evt_ready``, ``fwd_valid``, ``img_in_ready``,
``img_out_valid``, ``cfg_ack``, ``ijtag_so``) and every tile's
``busy``, ``evt_ready``, ``fwd_valid`` and ``bank_valid`` is checked at
each edge of its clock from the time the reset has acted. The tile
signals are taken at the tile instances' ports from inside the cluster,
since no cluster port shows them.

===================  ======  =====================================  =======
run                  checks  outputs after the last reset            verdict
===================  ======  =====================================  =======
RTL                  2325    all known, tile ``evt_ready`` high      PASS
final netlists       2325    all known, tile ``evt_ready`` high      PASS
===================  ======  =====================================  =======

The RTL run is made without the RTL's assertions. The coalescer's
assertions are disabled by ``!rst_n``, which is X in the first cycles of
a run from X, so they fire at 0.3 to 5.9 ns and the simulator ends the
cluster bench's RTL runs with exit 1 although the bench prints BENCH
PASS. A disable term of ``rst_n !== 1'b1`` would avoid this.

3 Idle power and resume
-----------------------

The cluster bench (``+test=idle`` and ``+test=workload``) passed on the
final netlists, which gives the windows below. A second run of each
wrote the activity of its window alone, which was carried from the nets
onto the cell pins, and the power of each level was computed on its
final database and parasitics at the typical corner. The tile's figure
is computed eight times, once for each instance's activity. No pin was
left without activity at either level.

=========  ==================  ==========  ============  =================
window     time (ns)           top (mW)    tiles (mW)    standard cells
=========  ==================  ==========  ============  =================
idle       3802 to 5704        9.600       0.054 each    10.039 mW
workload   2667 to 10398       22.060      14.41 to      141.980 mW
                                           15.71
=========  ==================  ==========  ============  =================

Idle standard-cell power is 7.1% of the workload's, against the
specification's 15%, so the check passes. The SRAMs add 48.0 mW in both
windows and are not counted. This figure rests on the SRAMs' typical
Liberty.

The power session defines no clock. The analysis gives every pin of a
clock network its clock's full rate whatever the activity says, which
put 13.5 mW on each stopped tile before this was changed.

A monitor on the tile instances' gated clock pins counted no gated edge
at any tile in the idle window. For each event accepted at the port
while every tile clock had stood still for 16 cycles, the first gated
edge and the tile's capture of the descriptor came 2 cycles after the
acceptance edge (three such events, two after the idle window), against
the specification's four. The bench's own figure ``idle_resume_cycles``
is 0.

4 Damaged inputs
----------------

``make sim-checks-bad`` runs the scan check on a tile netlist with one SI
pin tied low, where chain 0 showed known bits after 975 shifts instead
of 1853, and the reset check on RTL whose result queue pointer resets to
X, where ``fwd_valid`` stayed unknown after the power-up reset. Both were
rejected.

5 Open points
-------------

- The end-to-end ``make check-idle`` was run once before its last fix,
  which carried bus and block pins into the activity (it stopped on
  1.2% of the cluster's pins without activity). The power step was then
  run again on the same activity, giving the figures above.
- The gate-level runs have no wire or cell delays and so no glitch
  power. The cluster scan shift takes about 15 minutes and each
  workload run about 11 minutes on one core.
- The clk_core balance at the cluster's ports has 2.8 points of margin
  and should be rechecked whenever the tile's flop count changes.
