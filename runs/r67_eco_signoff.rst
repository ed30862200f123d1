.. ----------------------------------------------------------------------
.. r67_eco_signoff.rst    Release 1.4: ECO layouts against sign-off
.. ----------------------------------------------------------------------

R67 and R68 Release 1.4: the ECO layout at sign-off and flat timing
===================================================================

The ECO stages of R66 (runs/r66) were run again on R63's build, so that
the start database is release 1.3's released layout, and the ECO layout
was taken to sign-off (``signoff/torp_cluster_eco.toml``) and to
check-flat-timing (``make check-flat-timing TOP_FINAL=build/eco``). Two
layout attempts were made. Both use the same netlist change: 746 cells
and 95.11 um2 added by the netlist step, 162 cells and 19.62 um2
removed, no start cell moved or resized, and ``make eco-compare`` proves the ECO netlist equal to the
patched synthesis (0 changed pins, 24,222 restructured pins equal).

1 First sign-off run: names of the new cells
--------------------------------------------

The first sign-off run failed its parasitics and slack checks::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 294 of 66156 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_107__1724_, ...
  FAIL  slack        42 of 48 items passed
        fail hold/func/SS: -0.003756 ns, u_spine.g_bank[6].u_bank.u_coalescer.merge_bit$_SDFF_PP0_/QN to
             u_spine.g_bank[6].u_bank.u_coalescer.g_entry[2].sum[90]$_DFF_P_/SI

Of the 294 nets, 168 were new nets of the ECO and the rest repair and
clock leaf nets that reach new cells. The start database holds its
instance names with escaped bus brackets (``hit\[3\]``), while the
netlist step created the new ones with bare brackets, which the DEF
reads back as other names, so the extraction left their pins out. The
netlist step now escapes the brackets (commit a3f150d). Its frozen check
also failed at first on the reader's schema; the configuration reads
release 1.3's DEF as the start. The run was stopped.

2 R67: the counters' load gates on a deep leaf
----------------------------------------------

R67 is the ECO layout of commit a3f150d. Sign-off ran with ``-j 7`` and
ended with exit status 137 (killed) after 659 s, while four flat timing
sessions of 5.7 GB each ran beside it, so it gives no verdict. The
checks it finished all passed::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  frozen       7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        17 of 17 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  PASS  corners      11 of 11 items passed

The frozen check, run alone on the layout of section 1 (the same cells
and places, before the names were escaped), gave cells_added 1,176,
cells_removed 162, cells_resized 0, cells_moved 0 and nets_rerouted
4,011. Sign-off's worst setup slack is +58.6 ps (func, SS, at
``u_counters.merge_count[31]``) and hold +10.5 ps (FF).

check-flat-timing failed on skew::

  FAIL skew_pair   143.8 ps against 100 ps at slow in func mode, late arrivals:
       spine_enable$_SDFF_PP1_/CLK at 509.1 ps launches to u_counters.writeback_count[22]$_SDFF_PP0_/CLK at 652.9 ps

Flat setup was +23.5 ps and hold +10.1 ps. ``make clock-pair`` on the
pair shows the cause. The counters' load gate joined
``clkbuf_leaf_113__1724_``, the tenth buffer below the spine gate at
the west end, and drives its 32 flops directly (71.6 ps with a slew of
110 ps), so the counters are clocked at 685.6 ps (slow, late) against
534.5 ps at ``spine_enable``, which launches the clear's qualifier.

3 R68: the load gates two buffers higher
----------------------------------------

Commit dc1b545 joins each new load gate to the net two buffers above its
nearest leaf (``ECO_GATE_CLIMB``). The ECO stage and check-flat-timing
were run on that layout in a build folder of its own at four threads; the layout signed off was built again in R63's build at six threads, with the same stage figures (1,037 cells, 122.02 um2, setup +25.5 ps, hold +10.2 ps). Flat timing meets
every target. The sum stage to counter path loses most of the margin
that the late capture gave it, but keeps +41.4 ps at sign-off.

=========================================  ===========  ===========  ============
figure                                     R67          R68          target
=========================================  ===========  ===========  ============
cells added, gross, with repair            1,176        1,037        <= 1,500
area added, gross, with repair             133.1 um2    122.0 um2    <= 150 um2
flat skew, slow                            143.8 ps     77.2 ps      <= 83.6 ps
flat setup, slow, func                     +23.5 ps     +23.5 ps     >= +20 ps
flat hold, fast, both modes                +10.1 ps     +10.1 ps     >= +5 ps
ECO stage setup, sum stage to counters     +42.3 ps     +25.5 ps     >= +40 ps
ECO stage setup, counter increments        +42.8 ps     +67.0 ps     >= +40 ps
ECO stage setup, read mux                  +85.2 ps     +91.1 ps     >= +40 ps
cluster setup / hold (sign-off)            +58.6 / +10.5  +41.4 / +10.5  >= +40 / +5
=========================================  ===========  ===========  ============

The ECO stage's own extraction read R67's setup 16.3 ps lower than
sign-off did, and R68's 15.9 ps lower. R68's sign-off run (``-j 8``)
ended with SIGNOFF FAIL: 29 checks passed (drc, levels and the goals
among them), clocks failed, and record failed only because the run was
not made with ``--record``, so runs/signoff.csv has no row for the ECO::

  PASS  slack        48 of 48 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  FAIL  clocks       20 of 22 items passed
        fail slew/func/TT: 81.888 ps (at most 60), u_counters.writeback_count[22]$_SDFF_PP0_/CLK; 64 of 11507 pins over
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL torp_cluster_eco (not signed off): 29 passed; failed: clocks, record

Its worst setup slack is +41.4 ps (func, SS, ``merge_count[31]``) and
hold +10.5 ps. The 64 pins over the slew limit are the two new counters'
flops: each load gate (``ICGx5_ASAP7_75t_R`` after repair) drives its 32
flops directly over the counter's spread, with no buffer below it, so
R67's layout has the same fault. The next attempt must put a clock
buffer, or a second gate, between each load gate and its flops, placed
beside them, which also takes the gate's own delay off the sum stage to
counter path's capture and so bears on both open targets.

4 Not run
---------

* A sign-off run of an ECO layout with ``--record``, and one that passes.
* The project's own checks on an ECO layout other than flat timing and
  gate enables: the top's power at idle and peak, scan shift through
  every chain, four-state reset, idle ratio and resume, drop, views,
  and the directed cases on the ECO netlist (``make stats-cases-netlist``).
* ``make signoff`` building release 1.3 and the ECO from a clean
  checkout, and the release runs.
