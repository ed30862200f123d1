.. ----------------------------------------------------------------------
.. r57_release12.rst    Release 1.2: the tile outline for release 1.1's netlist
.. ----------------------------------------------------------------------

R57 and R58 Release 1.2: clean sign-off and release runs
========================================================

Release 1.2 keeps release 1.1's RTL, testbench, constraints, memories,
pin order, grid layers and strap pitches, and derives the tile outline
again from release 1.1's scan netlist by the floorplan's rule, so that
the routed tile lands in the utilization window (specification 9.5).
The cluster's outline, bumps and views follow. No RTL change was made
and no report called for one.

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran once on a clean checkout
of commit 2db4dd8 with an empty build folder, in a folder whose parent
holds the project's locked limits, so that sign-off's lock check ran at
both levels. The whole target took 71 min 28 s. Both recorded runs
ended with SIGNOFF PASS and wrote runs/signoff.csv, and the own checks,
run beside the cluster's recorded run on the same layouts, all passed,
check-utilization included. The target's last lines:

.. code-block:: text

   checks passed
   signoff finished

The tile's release run followed once the tile's recorded run had
written its record, beside the cluster's recorded run; the cluster's
release run followed once the cluster's recorded run had written its
record, beside the last own checks. signoff/pending was empty at commit
2db4dd8 and in both release runs.

1 Layouts
---------

.. code-block:: text

   stage floorplan: netlist 4984.3 um2, after scan swap 5493.5 um2 (6984 flops), die 93.528 x 112.320 um, core 10065.1 um2, utilization 54.6% after swap
   stage pins: 438 pins on M5 at 0.192 um, from 4.812 to 88.716 um
   stage power_grid: M5 straps every 2.832 um, M6 straps every 4.352 um, core 91.37 x 110.16 um
   stage detail_place: setup WNS 15.6 ps (slow), hold WNS -7.3 ps (fast), 38456 instances      (tile)
   stage global_route: setup WNS 15.6 ps (slow), hold WNS 10.8 ps (fast)
   stage final: setup WNS 23.2 ps (slow), hold WNS 11.9 ps (fast)                              (tile, R57)
   stage floorplan: die 409.104 x 409.320 um, tiles 93.528 x 112.320 um, spine 160.36 um high with bands of 38.18 um
   stage power_grid: 8 x 8 bumps, 1536 VDD and 1152 VSS feed points, SRAM power 64.0 mW
   stage detail_place: setup WNS 6.7 ps (slow), hold WNS 3.6 ps (fast), 75240 instances       (cluster)
   stage global_route: setup WNS 41.5 ps (slow), hold WNS 9.7 ps (fast)
   stage final: setup WNS 6.0 ps (slow), hold WNS 10.5 ps (fast)                               (cluster, R58)

The floorplan's rule gives the expected outline: 5,493.5 um2 of scan
netlist, grown by 6%, at 58%, is a die of 93.528 x 112.320 um (10,505
um2, under the 10,650 um2 ceiling) and a core of 10,065.1 um2. The
pins keep their order, layer and 0.192 um pitch; only their absolute
positions move (release 1.1: 5.148 to 89.052 um on the 94.176 um edge).
The tile's grid keeps eight M5 strap pairs a lane column (2.832 um on
the narrower core, from 2.880) and M6 at 4.352 um.

The cluster's floorplan derives from the new abstract a die of 409.104
x 409.320 um (167,454 um2, under the 169,500 um2 ceiling), a tile pitch
of 103.68 um with 10.152 um channels between tiles, and a spine of
160.36 um. The bump array keeps its 50 um pitch and checkerboard, eight
by eight, now centred at a first bump of (29.552, 29.660) um; the
committed feed points (signoff/torp_cluster_bumps.toml) were written by
``make bump-sources`` from this power grid stage, in the commit that
changed the outline.

The top's placement starts closer to timing than release 1.1's (+6.7
against -37.1 ps at detailed placement). Global routing left 2 gcell
edges one track over their capacity, in the 8.3 um channel between bank
2's two SRAMs, which detailed routing resolved with no violation; the
tile's global route had none over. No ECO stage was needed at either
level.

The tree builder now puts a buffer between each tile's root clock gate
and the tile's clock pin (on release 1.1's abstract it drove the pin
from the gate), which stopped the tree stage's gating report; the
report now walks back through such buffers to the gate (commit
421bb0e). The eight gates' enables are timed as before; at the tree
stage their worst slack is +382.0 ps for setup and +165.0 ps for hold.

2 Sign-off of the tile (R57)
----------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 140 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS torp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lock check compared 6 locked files and found none missing or
changed ("0 of 6 locked files are missing or changed"), and no pending
row outside the locked list.

==============================  ======================  ======================
figure                          release 1.1 (R55)       release 1.2 (R57)
==============================  ======================  ======================
setup / hold slack              +28.5 / +9.8 ps         +27.5 / +11.6 ps
worst setup path                g_lane[2] kernel_v to   g_lane[0] kernel_v to
                                the kernel multiplier   the kernel multiplier
worst hold path                 g_lane[2] to the pool   u_walker slope_u to
                                (scan, fast)            back_u SI (scan, fast)
power (workload, TT)            14.68 mW                14.67 mW
static drop VDD / VSS           0.154% / 0.137%         0.137% / 0.132%
coverage lines / branches       99.5% / 97.9%           99.5% / 97.9%
mutants all / control           28 of 30 / 20 of 20     28 of 30 / 20 of 20
synthesized cells               34,848                  34,848
cell area (sign-off)            5,775.3 um2             5,808.4 um2
timed endpoints                 28,352                  28,352
die area (at most 10,650)       10,680 um2              10,505 um2
==============================  ======================  ======================

3 Sign-off of the cluster (R58)
-------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 437 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 3132 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS torp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ======================  ======================
figure                          release 1.1 (R56)       release 1.2 (R58)
==============================  ======================  ======================
setup / hold slack              +67.4 / +10.9 ps        +18.3 / +9.7 ps
power at peak (workload, TT)    258.5 mW                259.3 mW
static drop VDD / VSS           1.385% / 1.637%         1.496% / 1.664%
port skew (clk_core, slow)      18.3 ps                 17.3 ps
coverage lines / branches       99.5% / 98.5%           99.5% / 98.5%
mutants all / control           30 of 30 / 16 of 20     30 of 30 / 16 of 20
synthesized cells (sign-off)    46,329                  46,332
cell area (sign-off)            9,283.5 um2             9,467.2 um2
die area (at most 169,500)      170,030 um2             167,454 um2
==============================  ======================  ======================

The worst setup path at sign-off runs from bank 2's coalescer
``retire_merged`` through the retire adder into the accumulator SRAM's
write data (``wd_in[81]``), and carries two hold buffers that the
SRAM's 50 ps hold time called for. The top's hold repair at global
routing met 320 failing endpoints (worst -10.5 ps) against 94 (-5.1 ps)
in release 1.1 and added 3,273 buffers against 1,317, most of them on
the banks' paths between the coalescers and the SRAMs; the setup margin
fell from +67.4 to +18.3 ps with them. The coalescers' ``retire_sum``
flops are clocked after their entry flops through the retire gate, at
the fast corner by 36 to 53 ps in R58 (banks 0, 3 and 5) and by 37 to
41 ps in the rebuild of R56 (section 6), so that skew is not new,
though up to 12 ps larger in bank 3. Why the repair met three times the
failing endpoints on the new tile views and placement was not traced
further. The surviving control mutants are 93, 95, 96 and 101, as in
release 1.1.

4 Figures on RTL
----------------

The RTL and bench are release 1.1's, and the sign-off bench's figures
on RTL equal R55's and R56's exactly at both levels: 29.01 lane slots
and 21.69 in-window weights a cycle, 368.9 cycles per 1,000 in-window
voxels, 15.44 and 11.23 back-projection weights a cycle, the windows
(2,670 to 10,318 ns, idle 3,802 to 5,703 ns) and 0 resume cycles, and
runs/signoff.csv changes only in layout figures. Coverage gives the
same percentages as R55 and R56 (tile 778 of 782 lines and 331 of 338
branches, cluster 1,542 of 1,550 and 646 of 656; release 1.1's record
kept only the percentages). The RTL, testbench, models and constraints
are unchanged since release 1.1's commit 85be9eb.

5 Own checks on the same layouts
--------------------------------

.. code-block:: text

   PASS utilization        58.1% (5850.15 um2 of cells and taps over a core of 10065.10 um2), target 58% within 1.0 points
   PASS outline            tile 93.528 x 112.320 um, height over width 1.201, target 1.2 within 2%
   PASS tile_channels      6 channels between tiles, 10.15 to 10.15 um, at most 12.0 um
   PASS pin_sides        0 pins off their edge or layer
   PASS slvt_total         6.6% SLVT of 371188 cells (LVT 44511, RVT 302121, SLVT 24556), at most 32%
   PASS setup              WNS 5.9 ps, TNS 0.0 ps at slow in func mode
   PASS hold               WNS 10.5 ps, TNS 0.0 ps at fast in func mode
   PASS hold               WNS 9.8 ps, TNS 0.0 ps at fast in shift mode
   PASS skew_pair          43.9 ps against 100 ps at slow in func mode
   PASS skew_pair          28.7 ps against 100 ps at fast in func mode
   PASS ir_VDD_total       14.42 mV, 2.289% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   PASS ir_VSS_total       14.73 mV, 2.338% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   IDLE POWER PASS: standard cells 9.740 mW idle, 138.069 mW workload, ratio 7.1% against 15%
   RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 39 chains
   RESET X PASS: 2325 checks, no control output unknown after reset
   PASS compared         24 port figures compared at slow, each to within 10 ps
   PASS compared         24 port figures compared at fast, each to within 10 ps
   checks passed

Every own check passed, check-utilization included: the routed tile
holds 5,850.2 um2 of cells and taps, 6.5% over its scan netlist, in a
core of 10,065.1 um2. The own grid report at peak gives the tile
0.229% / 0.216% and the cluster 1.603% / 1.654% (VDD / VSS) of 0.63 V,
each within its share. Flat setup fell from +24.5 to +5.9 ps, on the
same coalescer-to-SRAM path as the cluster's sign-off (bank 0), and the
worst register-pair skew rose from 29.5 to 43.9 ps, between the
dispatcher's wake register and the drain register; both are within
their limits. The pictures (doc/images) and doc/grid_report.rst were
regenerated from these layouts.

6 Where the worst drop lies
---------------------------

Sign-off's static drop (ir) names the worst terminal of each rail.

=======  ==========  ===========================================  ===============================================
level    rail        place                                        cause
=======  ==========  ===========================================  ===============================================
tile     VDD 0.137%  clkbuf_leaf_171_clk_core, (61.02, 15.39)     a BUFx12 leaf clock buffer (18.1 uW, about
                                                                  1,200 times the median cell), 1.1 and 1.7 um
                                                                  from the two nearest M5 VDD straps; the drop
                                                                  is in the M1 and M2 rails to them
tile     VSS 0.132%  clkbuf_leaf_124_clk_core, (88.18, 57.24)     two BUFx12 leaf buffers (18.1 and 18.6 uW)
                                                                  4.3 um apart on one row, 0.75 and 2.08 um from
                                                                  the nearest M5 VSS straps
cluster  VDD 1.496%  bank 2's accumulator SRAM wrapper cells,     the 8.3 um channel between bank 2's two
                     (184.03, 217.89)                             SRAMs, beside the top's clock buffer
                                                                  clkbuf_2_0_0_clk_core (BUFx12, 21.7 uW);
                                                                  38.5 um from the nearest VDD bump (3, 3),
                                                                  under the VSS bump (3, 4)
cluster  VSS 1.664%  bank 4's image SRAM, (265.40, 183.31)        the SRAM's supply pins (3.0 mW, the largest
                                                                  single load of the spine) with bank 4's five
                                                                  coalescer root clock buffers 12 to 15 um west
                                                                  of it; 36.0 um from the nearest VSS bump
                                                                  (4, 3), beside the VDD bump (5, 3)
=======  ==========  ===========================================  ===============================================

Bump (i, j) stands at (29.552 + 50 i, 29.660 + 50 j) um, VDD where
i + j is even. The drop maps (doc/images/torp_*_drop.png) show the same
picture: in the tile the worst spots are its largest clock buffers; in
the cluster the drop gathers along the spine's SRAM row between bump
rows 3 and 4, where the sixteen SRAMs draw 64 mW and the coalescers'
gated clocks have their root buffers in the channels between the SRAMs.
The own grid report, with the netlist runs' activity, puts its worst
spots in the same row: VDD at bank 5's coalescer (254.18, 251.37) and
VSS at bank 3's image SRAM (198.44, 225.60).

Release 1.1's worst VSS spot (R56, 1.637%) was the root clock buffer of
bank 4's coalescer. A rebuild of R56's layout from commit bd7630a (the
flow at four threads; its stage figures and placed cells equal R56's,
-37.1 ps placed, +57.5 ps final, 63,259 cells) places those five buffers
at x = 253.0 to 256.2 um, y = 166.9 to 176.0 um, in the channel beside
bank 4's image SRAM; in R58 they stand at x = 250.8 to 253.7 um,
y = 176.9 to 183.9 um, beside the same SRAM, which is now the worst
terminal. The worst VSS spot has therefore stayed in one place of the
bump array since release 1.1, the channel west of bank 4's image SRAM,
36 um from a VSS bump, and the figure moves by hundredths of a point as
the tree builder places the coalescer's root buffers and as the die
recentres the bumps (here by 1.5 um in x and 1.6 um in y) and the SRAM
row (2.2 um and 1.6 um). Why release 1.0's R53 read 1.59% there was not traced, since no
rebuild of R53 was made in this run.

7 Top's placed cells by what added them
---------------------------------------

``make cell-growth`` on the final layouts (tiles and SRAMs left out,
areas from the cells' LEF sizes), beside the rebuild of R56's layout
from commit bd7630a (section 6):

=========================  ==========  ==========  ==========  ==========
added by                   R56 cells   R56 area    R58 cells   R58 area
                                       (um2)                   (um2)
=========================  ==========  ==========  ==========  ==========
synthesis (netlist)        46,329      6,908.6     46,332      6,905.7
synthesized, as placed     45,630      7,682.4     45,625      7,680.4
clock tree                 1,179       187.1       1,302       207.4
hold repair                2,933       245.6       4,838       396.9
slew and load repair       210         17.9        285         24.4
fanout repair              507         48.7        528         49.5
wire length repair         505         43.9        458         40.2
port buffers               574         42.6        574         42.6
timing repair buffers      10,902      932.3       10,855      930.6
timing repair logic        795         83.0        939         95.2
placed in all              63,235      9,283.5     65,404      9,467.2
=========================  ==========  ==========  ==========  ==========

"Synthesized, as placed" is the synthesized cells left after repair,
with the flops swapped for scan flops and the cells resized. Clock tree
counts the tree builder's buffers, here 123 more, eight of them between
the tiles' root gates and clock pins. The hold buffers grew by 1,905
(151.3 um2) on the banks' coalescer and SRAM paths (section 3). This is
the starting point of the top's area and power recovery and changes
nothing here.

8 Release runs
--------------

Tile ``--release`` (31 min 0 s, beside the cluster's recorded run):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS torp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Cluster ``--release`` (50 min 46 s, beside the last own checks and then
beside a CI run of a later commit):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  mutants      2 of 2 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 3038 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS torp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is therefore release-signed at both levels at commit
2db4dd8, with signoff/pending empty, and every own check passed on the
same layouts.

9 What was not done
-------------------

* The cluster's setup margin fell from +67.4 to +18.3 ps at sign-off
  and the flat one from +24.5 to +5.9 ps; both pass, and no run was made
  to win the margin back.
* The top's hold buffers rose from 2,933 to 4,838; their cause is
  located (section 3) but not removed.
* The views' insertion-delay and port-budget figures of
  doc/integration.rst sections 3 and 4 are still those of release 1.0's
  layout; check-views passed on the new views at slow and fast.
