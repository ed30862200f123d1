.. ----------------------------------------------------------------------
.. r54_weights_at_read.rst    Release 1.1 on RTL: forward weights formed during the read
.. ----------------------------------------------------------------------

R54 Forward weights formed during the read, on RTL and at placement
===================================================================

Release 1.1 changes the tile only (commit 991f47d, merged into main at
85be9eb). In forward projection the pool holds each word's slot fields
and is written at the slot stage; the entry for the next owned bank is
chosen a cycle ahead from the registered pool with a bypass of that
cycle's write, and registered with its availability flag; the issued
word's slot fields are held with the request at E0, and the lanes read
K and G from that register and meet the returned voxel at the product
stage at E5 (specification 6.1). The five forward weight registers of
release 1.0 (320 flops) are gone and 64 field registers are added. The
tile's ports, the top, the memories, the floorplan, the outline and the
constraints are those of release 1.0; the tile's die is now fixed in
flow/torp_tile.mk at release 1.0's 94.176 x 113.400 um, since the flow
would otherwise size it from the smaller scan netlist.

1 Testbench on RTL
------------------

``make bench`` (the locked testbench of release 1.0, all eleven tests
and the fourteen further reset_core seeds at 0.937 ns) passed every run,
0 failing. The sustained forward run on the sign-off seed gives::

   forward_sustained       1  pass  FIGURE fwd_weights_per_cycle 29.01 FIGURE fwd_window_weights_per_cycle 21.69 FIGURE fwd_cycles_per_1000_window_voxels 368.9
   workload                1  pass  FIGURE bp_window_start_ns 2670 FIGURE bp_window_end_ns 10318 FIGURE bp_weights_per_cycle 15.44 FIGURE bp_window_weights_per_cycle 11.23
   idle                    1  pass  FIGURE idle_start_ns 3802 FIGURE idle_end_ns 5703 FIGURE idle_resume_cycles 0

Back-projection and the idle figures equal release 1.0's, as the change
leaves them alone. ``signoff run signoff/torp_tile.toml --only
lock,design,bench,coverage,mutants`` on the branch (no parent folder
with the lock, so lock was not applicable there) passed design 14 of 14,
bench 15 of 15, coverage 3 of 3 and mutants 2 of 2.

2 Assertions of the pool
------------------------

rtl/torp_tile_queues.sv asserts, from the first reset on, that every
issued word is in the pool, selected one-hot and of the bank owned in
that cycle, and that the pool and its availability flag are empty
whenever the owned bank does not advance by one from one edge to the
next, which happens only at the first edge after a stopped clock. They
hold on every bench run above, which takes in clock stop and resume
(idle, registers), core reset in mid-traffic (reset_core, fifteen
seeds) and both modes. ``make pool-asserts-bad`` builds two bad copies
(tests/cases/pool_bad) and each must stop forward_sustained at its own
assertion::

   skipped_bank: stopped by [3251000] %Error: torp_tile_queues.sv:105: Assertion failed in torp_cluster_tb.dut.u_tile2.u_queues: 'assert' failed.
   wrong_bank: stopped by [3252000] %Error: torp_tile_queues.sv:100: Assertion failed in torp_cluster_tb.dut.u_tile2.u_queues: 'assert' failed.

3 Throughput, seeds 1 to 8
--------------------------

``make lane-seeds`` runs forward_sustained on seeds 1 to 8 with the lane
monitor on release 1.1. ``make experiment NAME=released`` runs the same
seeds on release 1.0's RTL (taken from commit 0a41a2a). Shares are of
tile cycles in the sustained window: sent (a word issued), other (pool
without a word for the owned bank), tail (no tube at the batch's ends)
and steady (sent, outside the tail).

=====  ======================  ======================  ====================
seed   release 1.0             release 1.1             release 1.1 shares
       slots / in-window       slots / in-window       sent / other / tail
=====  ======================  ======================  ====================
1      28.64 / 21.41           29.01 / 21.69           90.65 / 3.32 / 5.04
2      28.62 / 21.34           29.35 / 21.89           91.73 / 3.23 / 3.99
3      28.14 / 21.16           29.17 / 21.93           91.15 / 3.70 / 4.15
4      28.51 / 21.16           29.18 / 21.66           91.19 / 3.72 / 3.81
5      28.61 / 21.41           29.82 / 22.31           93.19 / 3.31 / 2.48
6      28.83 / 21.81           29.62 / 22.41           92.55 / 3.45 / 2.90
7      28.37 / 21.23           29.61 / 22.16           92.52 / 3.80 / 2.61
8      28.52 / 21.06           29.47 / 21.77           92.11 / 3.54 / 3.39
mean   28.53 / 21.32           29.40 / 21.98           91.89 / 3.51 / 3.55
=====  ======================  ======================  ====================

Release 1.0's shares over the same seeds: sent 89.16%, other 6.84%,
tail 3.08% (means; seed 1 89.50 / 6.83 / 2.74). Outside the tail the
tiles send in 95.26% of cycles on release 1.1 (91.98% on release 1.0),
and 96.21% between each tile's first and last word.

The target of the change is met: 29.40 lane slots and 21.98 in-window
weights a cycle as the eight-seed mean (at least 29.2 and 21.8), and
29.01 on the sign-off seed (more than release 1.0's 28.64). The seeds
spread by 0.28 lane slots (standard deviation). The sign-off seed gains
least (0.37 against 0.87 for the mean), because its tail grows from
2.74% to 5.04% of tile cycles as the tiles finish sooner. The plan's
further steps (walker rows started at the owned bank, forward-only pool
entries) were therefore not taken.

4 Lane classes and the rotation bound
-------------------------------------

``make lane-losses`` (the monitor of R48, now following a forward word
from the slot stage into the pool) passes on release 1.1 and
``make lane-losses-bad`` is rejected (tile 1 cycle 3467 claimed by 0
classes). Seed 1, 59,584 tile cycles, against R48's release 1.0:

=============================================  ========  ========
class                                          1.1       1.0
=============================================  ========  ========
word sent                                      90.65%    89.50%
pool holds words, none for the owned bank      3.32%     6.83%
pool empty, word in the slot stage (1.0: six   0.02%     0.08%
weight stages)
pool empty, walker on a record                 0.02%     0.01%
pool empty, walker deriving planes             0.17%     0.13%
tube still in setup                            0.78%     0.72%
no tube, results pending                       0.15%     0.15%
no tube, tile idle                             4.89%     2.59%
=============================================  ========  ========

The walker waited on a full pool in 190 of the 1,977 cycles without a
word for the owned bank (681 of 4,122 on release 1.0). ``make
lane-bound`` derives the rotation bound again with the new credit
timing (review row R40): 96.8% of tile cycles sending, 258.3 cycles per
1,000 lane slots and 346.3 per 1,000 in-window voxels for the run's mix,
against 93.0%, 268.9 and 360.5 with release 1.0's timing, which the
script still reproduces. ``make lane-bound-bad`` shows each of the
model's three checks failing on a bad input. Specification 9.4 gives
the derivation. The model lies above the measured shares by 0.6 points
on the sustained run (96.21% between first and last word) and by up to
3.1 points on the one-axis batches (z-major 87.8% against 90.9%),
against at most 1.4 in release 1.0; the walker's own pauses, which the
model leaves out, are the likely cause and were not traced further.

5 Named paths at the slow corner
--------------------------------

``make tile-paths`` reports the worst setup path of each group of the
forward path with scan flops, clock gates, the SDC's derates (0.95 and
1.05) and uncertainty (30 ps), and fails below a least slack of -5% of
the period (seen failing with ``PATH_MIN_SLACK=0.2``: "path product:
slack 86.8 ps below the least 187.4 ps"). Period 937 ps:

=========  ================================================  =========  ==========  ==========
group      worst path                                        scan swap  placed      routed
=========  ================================================  =========  ==========  ==========
select     slot_q to u_queues.read_select (next-entry        +172.0     +260.4      +246.1
           select with the write's bypass)
table      fields_*_q to the lanes' kernel_u, kernel_v and   +303.4     +342.3      +324.4
           tof_weight (table read from the E0 register)
issue      u_queues.read_select and store to fields_*_q,     +428.6     +385.1      +359.2
           bank_row_q and bank_data_q
product    weight product and mode register to the product   +28.4      +86.8       +71.6
           multiplier's first stage (the mode select ahead
           of the array)
=========  ================================================  =========  ==========  ==========

Scan swap is the synthesized netlist with scan flops before placement
and wires; placed is after detailed placement with ideal clocks; routed
is the final stage with the clock tree. Every path is far from the 5%
limit, so no RTL change followed. The select's slack comes from
choosing from the registered pool for the next bank: the plan's first
form (the state after this cycle's pop) measured -36.5 ps at
synthesis in R49's patch. The product stage's multiplicand is now selected between the
registered weight (back-projection) and the weight multiplier's output
register (forward), a 2:1 select ahead of the array; the stage remains
above the tile's worst path (+16.2 ps placed, +24.2 ps routed, in the
kernel multiplier at placement).

6 Mutants
---------

The branch's mutants check (section 1) caught 28 of 30 and 20 of 20
control (3 proved equivalent). The two survivors are 3 and 30 in the
event setup (rtl/torp_tile_setup.sv:440 and :430), which the change does
not touch. Their proofs compare a mutant tile with the released tile,
which has changed, so ``make formal-mutants`` ran again on release
1.1's tile for all six survivors of both levels (3, 30, 93, 95, 96 and
101). Two changes to formal/mutant_proof.sh were needed first: the
proof's front end has no ``$onehot``, which the pool's assertion uses,
so both copies get the same test written out; and the tile's own pool
assertions, which assume the cluster's slot rotation that the miter
leaves free, are removed after elaboration, with a selection that must
find them. All six bounded runs (48 cycles) and inductions passed
(84 to 182 s of processor time each), and ``make formal-mutants-bad``
still finds mutant 103 apart from the tile (at step 67). Of the eight mutants drawn in the
changed files (torp_tile_queues.sv, torp_tile_lane.sv, torp_tile.sv),
all were caught or hung the bench (mutant 5, the forward valid held off
by a mode stuck at back-projection). No new survivor in the pool or the
lanes.

7 Cells and utilization
-----------------------

Synthesis gives 34,848 tile cells (26,144 logic and flops with 6,984
flops, 8,704 buffers and inverters) against 35,025 for release 1.0.
The routed tile holds 37,722 placed cells (38,377), 5,817.4 um2 of cells
and taps in the core of 10,235.9 um2: 56.8% utilization, which is 1.2
points below the target of 58%, outside the window of one point. The
change removed 237 flops and the five-stage forward weight delay, and
the outline is locked at release 1.0's. The plan expected +488 cells
for the simulated patch; that patch chose the next entry from the state
after the pop, which needs more logic. The own utilization check fails
and is listed as a miss in the README; no cells were added to meet it.
