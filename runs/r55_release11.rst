.. ----------------------------------------------------------------------
.. r55_release11.rst    Release 1.1: clean sign-off and release runs
.. ----------------------------------------------------------------------

R55 and R56 Release 1.1: clean sign-off and release runs
========================================================

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran once on a clean checkout
of commit 85be9eb (release 1.1, runs/r54) with an empty build folder, in
a folder whose parent holds the project's locked limits and testbench,
so that sign-off's lock check ran at both levels. The whole target took
65 min. Both recorded runs ended with SIGNOFF PASS and wrote
runs/signoff.csv. The own checks ran beside the cluster's recorded run
on the same layouts; all passed but check-utilization (section 4), so
the target ended with "signoff failed: checks". The tile's release run
followed once the tile's recorded run had written its record, beside
the cluster's recorded run; the cluster's release run followed alone,
after the whole target had ended.

1 Layouts
---------

.. code-block:: text

   stage floorplan: netlist 4984.3 um2, after scan swap 5493.5 um2 (6984 flops), die 94.176 x 113.400 um, core 10235.9 um2, utilization 53.7% after swap
   stage detail_place: setup WNS 16.2 ps (slow), hold WNS -7.6 ps (fast), 38414 instances      (tile)
   stage final: setup WNS 24.2 ps (slow), hold WNS 10.2 ps (fast)                              (tile, R55)
   stage detail_place: setup WNS -37.1 ps (slow), hold WNS 3.7 ps (fast), 75151 instances     (cluster)
   stage global_route: setup WNS 49.1 ps (slow), hold WNS 11.1 ps (fast)
   stage final: setup WNS 57.5 ps (slow), hold WNS 10.6 ps (fast)                              (cluster, R56)

The tile keeps release 1.0's outline and pins. The cluster's placement starts further from timing than release 1.0's
(-37.1 against +31.9 ps at detailed placement), since the tile's new
timing views move the port paths, and the tree and repair close it. No
ECO stage was needed at either level: both routed with no violations
and met timing at sign-off. Global route left 3 gcell edges over their
tracks at the cluster, which detailed routing resolved.

2 Sign-off of the tile (R55)
----------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  ir           2 of 2 items passed, 1040 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS torp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   release run (27 min):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS torp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check compared 6 locked files (the limits of both levels and the
testbench) and found none missing or changed, and no pending row
outside the locked list.

==============================  ======================  ======================
figure                          release 1.0 (R52)       release 1.1 (R55)
==============================  ======================  ======================
setup / hold slack              +21.8 / +13.2 ps        +28.5 / +9.8 ps
worst setup path                                        g_lane[2] kernel_v to the
                                                        kernel multiplier
worst hold path                                         g_lane[2] operand_other to
                                                        u_queues.read_select SI
                                                        (scan, fast corner)
power (workload, TT)            15.23 mW                14.68 mW
static drop VDD / VSS           0.144% / 0.139%         0.154% / 0.137%
coverage lines / branches       99.5% / 97.9%           99.5% / 97.9%
mutants all / control           28 of 30 / 20 of 20     28 of 30 / 20 of 20
synthesized cells               35,025                  34,848
cell area (sign-off)            5,877.5 um2             5,775.3 um2
timed endpoints                 29,300                  28,352
die area                        10,680 um2              10,680 um2
==============================  ======================  ======================

The tile's power at the back-projection workload fell by 0.55 mW. In
release 1.0 the five forward weight registers (320 flops) took the
pool's head on every cycle in both modes, so they toggled with the
contributions in back-projection too; release 1.1 has none, and its 64
field registers load only when a forward word is issued. The tile's
worst hold path is a scan connection that the chains' stitching by
location made between a lane and the pool.

3 Sign-off of the cluster (R56)
-------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2020 s
   SIGNOFF PASS torp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ======================  ======================
figure                          release 1.0 (R53)       release 1.1 (R56)
==============================  ======================  ======================
setup / hold slack              +40.2 / +11.4 ps        +67.4 / +10.9 ps
power at peak (workload, TT)    263.6 mW                258.5 mW
static drop VDD / VSS           1.39% / 1.59%           1.385% / 1.637%
port skew (clk_core)            26.5 ps                 18.3 ps
coverage lines / branches       99.5% / 98.5%           99.5% / 98.5%
mutants all / control           30 of 30 / 16 of 20     30 of 30 / 16 of 20
die area                        170,028 um2             170,030 um2
==============================  ======================  ======================

Peak power stays in the back-projection workload, which the change
leaves alone; it fell by 5.1 mW, with the tile's own figure 0.55 mW
lower (section 2). The VDD drop is unchanged; the worst VSS drop rose
from 1.59% to 1.637% of 0.7 V (limit 2.1%), at the root clock buffer
of bank 4's coalescer. The top was placed, clocked and repaired again
against the new tile views (its placed cells fell from 64,142 to
63,259), which moves its clock buffers; that is the likely cause, and
it was not traced further. The surviving control
mutants are 93, 95, 96 and 101, in the tiles' event setup as in release
1.0, and ``make formal-mutants`` proves all six survivors of both levels
equal to release 1.1's tile (runs/r54 section 6).

4 Own checks on the same layouts
--------------------------------

.. code-block:: text

   FAIL utilization        56.8% (5817.42 um2 of cells and taps over a core of 10235.86 um2), target 58% within 1.0 points
   PASS tile_channels      6 channels between tiles, 10.37 to 10.37 um, at most 12.0 um
   PASS slvt_total         7.5% SLVT of 365011 cells (LVT 50409, RVT 287276, SLVT 27326), at most 32%
   PASS setup              WNS 24.5 ps, TNS 0.0 ps at slow in func mode
   PASS hold               WNS 10.2 ps, TNS 0.0 ps at fast in func mode
   PASS skew_pair          29.5 ps against 100 ps at slow in func mode
   PASS skew_pair          19.4 ps against 100 ps at fast in func mode
   PASS ir_VDD_total       14.39 mV, 2.284% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   PASS ir_VSS_total       14.64 mV, 2.323% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   IDLE POWER PASS: standard cells 9.705 mW idle, 137.621 mW workload, ratio 7.1% against 15%
   RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 39 chains
   RESET X PASS: 2325 checks, no control output unknown after reset
   PASS compared         24 port figures compared at slow, each to within 10 ps
   checks failed: check-utilization

Every own check passed except check-utilization: the routed tile holds
5,817.4 um2 of cells and taps in release 1.0's core of 10,235.9 um2,
56.8%, which is 1.2 points under the target of 58% and outside its
window of one point (release 1.0: 57.8%). Release 1.1 has 177 synthesized
cells and 655 placed cells fewer than release 1.0, and its outline is
that of release 1.0, which the top's floorplan and the tile's abstract
keep. The check stays as it is and is listed as a miss; no cells were
added to meet it. The same check's outline, channel, pin and
orientation rules pass. check-floorplan on the placed cluster passes,
with clk_core chains of 1,746 to 1,865 flops (6.4% of the longest,
against 10%).

5 Release runs
--------------

The tile's release run (section 2) ended with SIGNOFF PASS in 26 min 51 s
with its record check passing on all 24 figures. The cluster's release
run, the only sign-off run at the time (14 cores, after ``make signoff``
had ended; the pictures and the placed cluster's floorplan check ran
beside it on two threads), ended with SIGNOFF PASS in 27 min 5 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS torp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is therefore release-signed at both levels at commit 85be9eb,
with signoff/pending empty. The own utilization check fails on the same
layouts (section 4).
