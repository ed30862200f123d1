.. ----------------------------------------------------------------------
.. r69_release14.rst    Release 1.4: full layout and sign-off runs
.. ----------------------------------------------------------------------

R69 to R74 Release 1.4: full layout and sign-off runs
=====================================================

Release 1.4 is the statistics registers of specification 10 and the
mends of three faults (review rows R59 to R61), laid out by a full run
of the top on release 1.3's tile. The statistics ECO of R66 to R68 is
not used. Its scripts and patches stay in the tree and run at commit
8f9095b.

====  ===========  ==============================================================
run   commit       what ran
====  ===========  ==============================================================
R69   06544a2      the top's flow and its sign-off, statistics alone, no tile run
R70   905a4b8      ``make signoff THREADS=8 SIGNOFF_CORES=8``, clean checkout,
                   stopped in the cluster's sign-off
R71   376b63d      ``make signoff THREADS=8 SIGNOFF_CORES=8``, clean checkout
R72   441eef4      ``signoff run signoff/torp_tile.toml --release`` on R71's build
R73   441eef4      ``signoff run signoff/torp_cluster.toml --release`` on R71's build
R74   see below    own checks changed after R71, on R71's layouts
====  ===========  ==============================================================

Every run used eight threads for layout and sign-off. The tile's
layout is release 1.3's: its RTL is unchanged and its stage figures
equal R63's (setup +23.2 ps, hold +11.9 ps at the final stage).

1 The statistics in a full run (R69)
------------------------------------

The ECO had failed sign-off's clock slew, because each new load gate
drove its 32 counter flops without a buffer (runs/r67). In a full run
the tree builder buffers those nets like any other. R69 laid out the
top with the statistics alone and passed every check of the cluster's
sign-off that does not read the tile's run, clocks included. Levels
and record failed because R69 signed off no tile, so the cluster's
power lacked the tiles' 117 mW (110.25 mW against 228.87 mW recorded).

::

  stage final: setup WNS 51.5 ps (slow), hold WNS 11.0 ps (fast)
  PASS  clocks       22 of 22 items passed, 1669 s
  PASS  drc          3 of 3 items passed, 3672 s
  SIGNOFF FAIL torp_cluster (not signed off): 28 passed; failed: levels, record

Its bench figures equal release 1.3's exactly (29.89, 22.34, 358.0,
15.44).

2 Random start of the reset tree (R70)
--------------------------------------

R70's tile sign-off failed gatesim on every run of the third random
start state. The top is RTL in the tile's gate-level bench, and its
checks armed at the first cycle in which a reset leaf read 0. With the
core reset root held two cycles longer, a leaf could power up at 0 and
then read its still unknown source as 1 before the reset arrived, so
the rotator select check fired at 1 ns. RTL runs with random start
state showed the same on 4 of 40 seeds, also in the coalescer and the
result arbiter. The checks now arm once the reset has been seen over
eight edges (commit 376b63d), and 44 runs of the bench with random and
all-ones start states then passed. The change touches assertion code
only, and R71's netlists equal R70's.

R70's cluster sign-off was stopped after 1,088 s with every finished
check passing, gatesim 24 of 24 among them. Its own checks ran on to
the statistics cases and gave the findings of section 4.

3 Sign-off (R71 to R73)
-----------------------

The verdicts are quoted below from the runs' logs.

::

  R71  SIGNOFF PASS torp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  R71  SIGNOFF PASS torp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  R72  PASS  lock         3 of 3 items passed, 0 s
  R72  PASS  record       24 of 24 items passed, 0 s
  R72  SIGNOFF PASS torp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  R73  PASS  lock         3 of 3 items passed, 0 s
  R73  PASS  record       25 of 25 items passed, 0 s
  R73  SIGNOFF PASS torp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

R72 and R73 ran side by side on R71's build, on a clean checkout of
441eef4, which is R71's commit with changes to the erratum cases, the
power breakdown script and integration section 5 only, signoff/pending
emptied and R71's runs/signoff.csv while R71's own checks went on, with four and eight
cores.

The figures of both levels in runs/signoff.csv are R71's. The targets
of specification 10.5 are compared with release 1.3 (R63) below.

=============================================  ==================  ============  ============
figure                                         target              R63           R71
=============================================  ==================  ============  ============
cluster setup / hold (sign-off)                >= +40 / +5 ps      +68.3 / +10.4  +63.6 / +11.7
flat setup / hold (check-flat-timing)          >= +20 / +5 ps      +23.5 / +11.9  +23.5 / +10.8
flat skew, slow                                <= 83.6 ps          73.6 ps       72.4 ps
top's standard cells at idle (TT)              <= 4.7 mW           2.752 mW      2.711 mW
top's standard cells at peak (TT)              <= 18.049 mW        17.549 mW     17.740 mW
clock gate enables (final)                     >= 40 ps            90.6 ps       109.1 ps
forward lane slots / in-window weights         release 1.3's       29.89 / 22.34  29.59 / 22.12
back-projection weights a cycle                release 1.3's       15.44         15.48
resume after idle, cycles added                release 1.3's       0             0
mutants, cluster (all, control)                >= 26 of 30, 14/20  30, 16        30, 16
line / branch coverage, cluster                >= 90%              99.5 / 98.6   98.4 / 97.2
cluster power at peak (sign-off, TT)           stated              228.87 mW     229.82 mW
top's own cells, synthesis / placed            stated              44,398 / 60,850  45,024 / 60,674
=============================================  ==================  ============  ============

The bench's throughput figures are the one target missed. They move
because the core reset is released two cycles later, which shifts the
bench's traffic against the free-running slot rotation: the same RTL
with the reset stretch set to 0 gives 29.89, 22.34 and 358.0 exactly.
Every figure stays above the throughput goals of the specification.
The power figures are those of check-power-targets in R74.

4 Own checks
------------

R71's own checks passed except the two below, the views read back at
both corners and modes among them. The grid report that ``make
signoff`` writes again at its end stopped, because R74's activity runs
rewrote the activity folder of the same build at that time, and R74
wrote it again. Their result lines, and
those of R70 on the same layouts, are listed first.

::

  PASS slvt_total         6.5% SLVT of 366458 cells (LVT 43276, RVT 299328, SLVT 23854), at most 32%
  PASS utilization        58.1% (5850.15 um2 of cells and taps over a core of 10065.10 um2), target 58% within 1.0 points
  PASS ir_VDD_total       15.25 mV, 2.421% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  PASS ir_VSS_total       14.71 mV, 2.335% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  gate enables: 136 gates, worst 109.1 ps at u_spine.u_image_port.u_in_gate.u_cell
  BALANCE clk_core 1746 to 1890 flops, spread 7.6% PASS
  SCAN SHIFT PASS: 39 chains
  RESET X PASS: 2325 checks, no control output unknown after reset
  IDLE POWER PASS: standard cells 3.122 mW idle, 134.377 mW workload, ratio 2.3% against 15%
  RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
  idle-cases-netlist: every case passed
  PASS setup              WNS 23.5 ps, TNS 0.0 ps at slow in func mode
  PASS hold               WNS 10.8 ps, TNS 0.0 ps at fast in func mode
  PASS skew_pair          72.4 ps against 100 ps at slow in func mode

The power breakdown stopped on the two new load gates of the
statistics counters, which had no row in its clock tree table:

::

  POWER BREAKDOWN FAIL: the clock gate u_counters.u_merge_gate.u_cell is in 0 of the tree rows

The script gained a tree row for the counters' gates and a unit row
for the spine's sum stage (commit f7b7fd9).

R74 ran on a checkout of 441eef4 with R71's build: check-power-targets
(with the netlist activity runs again), erratum-cases-netlist with the
late power-up case as a third simulation, and the grid report. Each
passed:

::

  PASS top's standard cells at idle                2.711 mW  at most 4.7
  PASS top's standard cells at peak                17.74 mW  at most 21.82
  PASS SRAMs by Liberty at idle                    2.062 mW  at most 5.0
  PASS SRAMs by Liberty at peak                   24.044 mW  at most 28.0
  PASS top's hold buffers, final                    1714     at most 2933
  PASS top's own placed cell area, final          9045.2 um2 at most 9467.0
  short_power_up_reset_late: pass
  erratum-cases-netlist: every case passed
  grid_doc: doc/grid_report.rst, drop within the limits

The peak target of specification 10.5 is release 1.3's 17.549 mW plus
0.5 mW, which 17.740 mW meets.

``stats-cases-netlist``, run for the first time, fails one case of
thirteen. In sustained_identity six accumulator words of bank 3 unload
unknown in slot 0, while every counter check passes:

::

  STATS FAIL sustained_identity [19469000] unload beat 33 differs from the model: 000374ce0004b5a000032119xxxxxxxx0003484d...
  STATS CASE sustained_identity FAIL, 6 of 1032 checks failed in 21861 cycles

The same six words are unknown in four-state RTL simulation of release
1.3's RTL (3a61ef1), so the statistics did not bring them. A probe in
the RTL run shows where they come from: a tile lane of a masked slot
holds its lateral kernel factor at 0 but reads the other factor from
the kernel table at the slot's unset index, so it is unknown, and a
four-state product of 0 and an unknown is unknown. On silicon the
product is 0. The sign-off bench at gate level, whose start state is
random, matches the model on every unload. The tile's RTL is frozen,
so the case stays failing and is listed as a miss.

The directed erratum cases passed on R71's final netlists. The
power-up case whose core reset ends before the configuration reset has
taken effect fails there (cfg_ack unknown), as section 5 explains.

5 Power-up order of the resets
------------------------------

The four-state netlist run of short_power_up_reset, with the core pin
low over two edges from power-up and the configuration reset still
propagating, reads cfg_ack as unknown. The core side's register block
leaves reset while the configuration side's request and its up flag
are still unknown, takes them into its state, and four-state
simulation cannot resolve the state again. On silicon the state
settles once the configuration reset clears the request, but a random
request could be taken as an access in that window. Integration
section 5 now asks for the core reset to be released no earlier than
the sixth ``clk_cfg`` edge of the configuration reset. The case
short_power_up_reset_late follows that order: it fails on the RTL of
06544a2 and passes on the mended RTL and on R70's final netlists.

6 Not run
---------

The ECO configuration (signoff/torp_cluster_eco.toml) and the ECO's
own targets (cells added, moved) no longer apply. No timing view of
the cluster was compared with R63's beyond check-views.
