.. ----------------------------------------------------------------------
.. r63_release13.rst    Release 1.3: clean sign-off and release runs
.. ----------------------------------------------------------------------

R63 to R65 Release 1.3: clean sign-off and release runs
=======================================================

R63 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` on a clean checkout
of commit 3a61ef1 with an empty build folder, in a folder whose parent
holds the project's locked limits, so that sign-off's lock check ran at
both levels. Commit 3a61ef1 is R62's commit e13a31e with the power
breakdown's unit rule fixed, the grid report's header and tile sentence
corrected and signoff/pending emptied. It took 1 h 42 min. R64 and R65
are ``signoff run --release`` on the tile and on the cluster, each
alone with its own output folder, on the same checkout and build after
R63 had written runs/signoff.csv, with signoff/pending empty.

The layouts of R63 equal R62's: the final DEF of both levels and the
cluster's synthesized netlist have the same content (checked by
digest), and ``make insertion-delays`` gives the same figures to the
tenth of a picosecond. runs/signoff.csv was written again by R63 with
the same figures as R62.

1 Verdicts
----------

The lock check and the verdict of each level are quoted below from the
run's log.

::

  signoff 1.6d: torp_tile (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS torp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  signoff 1.6d: torp_cluster (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS torp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks passed
  signoff finished

The release runs ended as quoted below. R64 ran alongside R63's own
checks and R65 after them, each with four and eight cores. The
working tree held only the grid report that R63 writes at its end.

::

  R64  signoff run signoff/torp_tile.toml --release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS torp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  R65  signoff run signoff/torp_cluster.toml --release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS torp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Own checks
------------

Every own check of ``make checks`` passed on R63's layouts. Their
result lines are listed below.

::

  PASS slvt_total         6.5% SLVT of 366634 cells (LVT 43156, RVT 299512, SLVT 23966), at most 32%
  PASS utilization        58.1% (5850.15 um2 of cells and taps over a core of 10065.10 um2), target 58% within 1.0 points
  PASS tile_channels      6 channels between tiles, 10.15 to 10.15 um, at most 12.0 um
  PASS pins_placed      0 ports without a pin
  PASS pin_sides        0 pins off their edge or layer
  PASS macro_orient     24 macros, 0 turned wrong
  RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
  IDLE POWER PASS: standard cells 3.166 mW idle, 133.795 mW workload, ratio 2.4% against 15%
  PASS ir_VDD_total       14.67 mV, 2.328% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  PASS ir_VSS_total       14.65 mV, 2.325% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  PASS enables: 134 gates at 40 ps or more
  BALANCE clk_core 1746 to 1875 flops, spread 6.9% PASS
  SCAN SHIFT PASS: 39 chains
  RESET X PASS: 2325 checks, no control output unknown after reset
  PASS top's standard cells at idle                2.752 mW  at most 4.7
  PASS top's standard cells at peak               17.549 mW  at most 21.82
  PASS SRAMs by Liberty at idle                    2.062 mW  at most 5.0
  PASS SRAMs by Liberty at peak                   24.002 mW  at most 28.0
  PASS top's hold buffers, final                    2319     at most 2933
  PASS top's own placed cell area, final          9019.8 um2 at most 9467.0
  idle-cases-netlist: every case passed
  PASS ports            864 budgeted ports timed at fast in shift mode
  PASS setup              WNS 23.5 ps, TNS 0.0 ps at slow in func mode
  PASS hold               WNS 11.9 ps, TNS 0.0 ps at fast in func mode
  PASS hold               WNS 11.9 ps, TNS 0.0 ps at fast in shift mode
  PASS skew_pair          73.6 ps against 100 ps at slow in func mode

The tile's scan shift (4 chains, spread 0.0%), the tile's drop (0.229%
VDD and 0.216% VSS at peak), the views read back at both corners and
modes, and the reset check on RTL passed as well.

3 Release 1.3 targets
---------------------

The targets of specification 9.7 are set against release 1.2's layout
(R58, runs/r59 for its power) and R63 in the table below. The power
figures are those of ``make power-breakdown`` and check-power-targets
in R63's own checks, and the sign-off figures come from runs/signoff.csv.

=============================================  ==============  ============  ============
figure                                         target          R58           R63
=============================================  ==============  ============  ============
top's standard cells at idle (TT)              <= 4.7 mW       9.33 mW       2.752 mW
top's standard cells at peak (TT)              <= 21.82 mW     21.82 mW      17.549 mW
SRAMs by Liberty at idle                       <= 5 mW         48.0 mW       2.062 mW
SRAMs by Liberty, back-projection window       <= 28 mW        48.1 mW       24.002 mW
SRAMs by Liberty, forward window               stated          48.1 mW       24.960 mW
cluster power at peak (sign-off, TT)           <= 259.3 mW     259.3 mW      228.87 mW
top's own placed cell area (sign-off)          <= 9,467 um2    9,467.3 um2   9,019.8 um2
top's hold buffers (make cell-growth)          <= 2,933        4,838         2,319
cluster setup / hold (sign-off)                >= +40 / +5 ps  +18.3 / +9.7  +68.3 / +10.4
flat setup (check-flat-timing, slow, func)     >= +20 ps       +5.9 ps       +23.5 ps
flat hold, func and shift (fast)               >= +5 ps        +9.8 ps       +11.9 ps
flat skew (slow)                               <= 100 ps       43.9 ps       73.6 ps
=============================================  ==============  ============  ============

The bench's figures at sign-off are 29.89 lane slots and 22.34
in-window weights a cycle in forward projection, 15.44 back-projection
weights a cycle and 0 cycles added on resume, as in R62.

4 Top's cells by cause
----------------------

``make cell-growth`` gives the top's cells and area by the step that
added them. R58's figures are those of runs/r57 section 7, taken by the
same script on release 1.2's layout.

=========================  ==========  ==========  ==========  ==========
added by                   R58 cells   R58 area    R63 cells   R63 area
                                       (um2)                   (um2)
=========================  ==========  ==========  ==========  ==========
synthesis (netlist)        46,332      6,905.7     44,398      6,730.5
synthesized, as placed     45,625      7,680.4     43,607      7,504.9
clock tree                 1,302       207.4       1,565       227.1
hold repair                4,838       396.9       2,319       152.3
slew and load repair       285         24.4        264         22.3
fanout repair              528         49.5        450         43.5
wire length repair         458         40.2        17          1.4
port buffers               574         42.6        575         42.1
timing repair buffers      10,855      930.6       11,185      937.6
timing repair logic        939         95.2        868         88.5
placed in all              65,404      9,467.2     60,850      9,019.8
=========================  ==========  ==========  ==========  ==========

Clock gating took 1,934 cells out of synthesis, since the load gates
replace the recirculating muxes of the wide registers, and added 263
tree buffers for the gated branches. Hold repair fell by 2,519 cells
once the global-route estimate took the extraction rules (runs/r60).
The tile's cells are release 1.2's (38,223 placed).

5 Flat skew
-----------

The worst connected pair of check-flat-timing rose from 44.1 ps in R61
to 73.6 ps in R62 and R63. In both runs it is bank 2's load data
register ``bank_load_data[35]`` launching into the write data of bank
2's image SRAM. ``make clock-pair`` on R63 traced both clock branches.
They share the spine gate's tree down to ``clkbuf_6_7__f__1724_`` at
437.2 ps (slow, late). The launch then passes a leaf buffer (35.6 ps),
the bank's load gate (30.8 ps) and two buffers of the load gate's own
tree (83.1 ps) to arrive at 589.0 ps. The image SRAM's gate sits on
that branch net itself, so the capture passes only the gate (31.3 ps)
and one buffer (40.5 ps) to arrive at 511.7 ps.

The tree stage moves each image SRAM gate up its branch after the
tree is built, so that the macro's clock is not late against the
coalescers' launch (section "Image SRAM clocks" of the tree script).
In R61 every image gate stayed on a leaf net (its log line gives 39 to
45 ps between gate and macro pin). With the rotators' spine-clocked
selects of e13a31e the spine tree was built again with another
clustering, and five image gates now stand on branch nets above the
leaves; bank 2's log line gives only 14.9 ps between gate and macro
pin, so the step's own figure for that gate does not match the routed
layout. The move takes no account of the registers that launch into
the macro behind a load gate of their own, which arrive about 75 ps
after the spine's leaves. The skew costs this pair only setup margin,
of which it has 577.3 ps at the slow corner, and adds hold margin. The
cause lies in the tree stage, so it is listed as an open item for the
next release and not changed here.

6 Image port gate enables
-------------------------

The enables of the two image port load gates of release 1.0 come from
the ports ``img_in_valid`` and ``img_out_ready``. ``make gate-enables``
gives them the figures below at the slow corner, in ps, against 96 ps
before routing and 40 ps after it.

==================================  =========  =========  =========
stage                               in gate    out gate   run
==================================  =========  =========  =========
placement, latency table            33.1       51.4       R61
after the tree                      25.5       -30.2      R61
placement, latency table            84.5       75.1       R63
after the tree                      60.9       63.0       R63
final layout                        90.6       105.3      R63
==================================  =========  =========  =========

Each port's input delay of 375 ps counts from the clock arrival at the
register nearest the mean arrival of the top's registers, which the
constraints take from the propagated tree. For the out gate after the
tree that reference is a contribution register at 637.4 ps on placement
estimates, against 574.5 ps on the extracted final layout. The gate's
own clock arrives at 437.9 ps after the tree and at 377.8 ps on the
final layout, and the path from the port to the enable takes 197.3 ps
before repair at global route (four ``BUFx6f`` rebuffers) and 158.8 ps
after it. The reference and the gate move together by about 60 ps, so
the margin grows by the 38.5 ps of the port path and settles at 105.3
ps. At placement the gates take the latency table's delay below them,
and R61's tree put these two gates later against the reference than
R63's does. The final margins of 90.6 and 105.3 ps are the real ones.
Before routing the two gates still miss the 96 ps target, so the
report at those stages fails on them.

7 Not run
---------

* ``make pictures`` regenerated the cluster's layout and floorplan
  pictures from R63 (the committed ones were R58's); the tile's picture
  is unchanged. The drop maps written by R63's grid report are
  byte-equal to the committed ones of R62.
* The flat skew's cause was traced on one pair. The other image
  SRAMs' pairs were not traced.
