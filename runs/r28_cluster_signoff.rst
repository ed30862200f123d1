.. ----------------------------------------------------------------------
.. r28_cluster_signoff.rst    First full sign-off of the cluster
.. ----------------------------------------------------------------------

R28 to R32 Cluster sign-off
===========================

1 First full run
----------------

The first full sign-off run of the cluster was made on the routed
cluster of R29 (commit d8fdf1a). It failed ``structure`` on the upper
16 bits of ``cfg_wdata``, which no register reads, ``crossings`` on 190
crossings with no entry, ``ir`` because the bump feed points of the
earlier 437 um die lay off the M9 straps of the 415.6 um die, and
``rtl`` after the RTL change below. The crossing report also showed
``ijtag_reset_n`` reaching 77 flops of the 1687 network directly.

The fixes were these:

* The 1687 network's reset is now released through a two-flop
  synchronizer on ``tck`` (commit 32cc905). The network leaves reset at
  the second rising ``tck`` edge after the release, as the
  specification and the interface now state.
* Every crossing is listed by scheme with its reason, and the unread
  write data bits are allowed with theirs (commit b3a4c3b).
* The bump feed points were generated again for the current die
  (commit 63d21cb).

2 Run of R31
------------

The full run on R31 (commit 63d21cb, bench of commit 149733e) took 90
minutes, most of it in DRC, and ended with SIGNOFF FAIL on five checks.

============  ==================================================  ==========
check         miss                                                status
============  ==================================================  ==========
slack         setup -9.0 ps, ``img_out_ready`` to the image port   mended
electrical    slew 343 ps against 320 ps on 36 scan enable pins    mended
clocks        port skew 49.3 ps against 46.85 ps, 8 of 818         open
drc           32 markers of M9.W.5 (M9 at most 2 um wide)         open
levels        no run of the tile on this build                    mended
============  ==================================================  ==========

The scan enable tree is constant under the functional case analysis,
so the flow's slew repair never saw it. The cluster's global route stage
now lifts that case analysis while it repairs slew, and keeps a 20 ps
setup margin, because sign-off read the port paths up to 17 ps worse than
the flow (commit 4f1a103). The ``levels`` check needs the tile's own
passing run under the same build folder, which R31's folder lacked.

The M9 straps are 5 um wide under each bump column, and the deck allows
2 um. The drop they give is 1.57% on both nets against 2.1%. Straps of
1.6 um in pairs would pass the rule and have not been tried, because a
drop run and a DRC run of the top take about two hours together. The
port skew misses are ``u_fwd_arbiter.out_data`` registers on the east
side, clocked 49 ps after the mean of the port registers.

Other R31 figures: 141.1 mW on the workload run at TT (each tile with
its own 11.27 mW), mutants 30 of 30 and 16 of 20, coverage 99.5% of
lines and 98.5% of branches, 46,343 logic cells against 51,000.

3 Run of R32
------------

R32 is the cluster after the global route change, signed off with every
check but ``drc``, ``mutants`` and ``coverage``, whose inputs did not
change since R31 or which ran there. Slack and slew are mended. The port
skew is not, and ``levels`` failed because the tile's passing run had
read ``rtl/torp_ijtag_network.sv`` (the tile is tested inside the
cluster's bench) before the 1687 reset change, so the tile's sign-off
was run again on the same layout.

==========================  ===============  ===============
figure                      R31              R32
==========================  ===============  ===============
setup slack (SS)            -9.0 ps          +4.0 ps
hold slack (FF)             +9.5 ps          +9.1 ps
slew misses                 36 pins          0
port skew (clk_core)        49.3 ps          51.9 ps
static drop VDD             1.57%            1.67%
static drop VSS             1.57%            1.55%
power at TT, workload       141.1 mW         231.4 mW
placed cells                87,110           87,141
==========================  ===============  ===============

R31's power left out the tiles' own power, since no tile run stood in
its build folder. R32 counts each tile with the 11.27 mW of the tile's
run. The R32 report ends::

  FAIL  clocks       21 of 22 items passed, 1242 s
        fail port_skew/func/SS/clk_core: 0.051941 ns (at most 0.04685),
        u_fwd_arbiter.out_data[54]$_DFFE_PP_/CLK at 0.4979, mean 0.4459;
        8 of 818 port registers over
  PASS  ir           2 of 2 items passed, 1254 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL torp_cluster (not signed off): 24 passed; failed: clocks,
  levels; not applicable: record; not run: coverage, mutants, frozen,
  antenna, drc, rebuilt, faults

The tile's repeated run ended SIGNOFF OPEN, with its VSS drop listed
(runs/r26), and a run of ``levels`` alone on the cluster then read OPEN,
listed at the block's level. DRC was not run on R32. Its M9 straps are those of R31, so the M9.W.5
markers stand, as signoff/pending lists.

4 Rebuild from a clean checkout
-------------------------------

A fresh clone of commit 57905bd, with an empty build folder, was taken
through ``make flow-torp_tile-views flow-torp_cluster-final`` at eight
threads. Every stage gave the slacks of the runs above: the tile placed
at +15.5 ps and routed at +16.6 ps and +13.6 ps (R26, R27), and the
cluster routed at +11.9 ps and +10.4 ps (R32). A separate fresh clone
passed ``.ci/run`` with an empty HOME.
