.. ----------------------------------------------------------------------
.. r60_hold_cause.rst    Hold cause of the top and clock gate enables
.. ----------------------------------------------------------------------

R60 Hold cause of the top at global route, and the gate enable report
=====================================================================

Release 1.2's global route stage met 320 hold endpoints under its
10 ps margin at the top (release 1.1: 94) and added 3,273 hold buffers
(1,317), so the top's hold buffers rose from 2,933 to 4,838 and the
cluster's setup slack at sign-off fell from +67.4 to +18.3 ps. R60
finds the cause from the failing paths as that repair first sees them,
tries the fix on a copy of the stage, and adds the enable report that
release 1.3 needs for its new clock gates. Every figure comes from R58's
databases (commit 2db4dd8) or from stages rerun beside them from R58's
tree database. The repository's flow was not changed.

``make hold-paths HOLD_STAGE=cts`` reads the tree stage's database,
routes it globally again and estimates the wires from that route, with
both corners loaded as the global route stage loads them, and reports
hold at the fast corner with no repair. It reproduces the repair's
starting point: worst -10.5 ps at bank 2's ``bank_load_row[1]``, as in
the stage's own log.

1 Failing hold paths before repair
----------------------------------

The endpoints under the margin fall into these classes. The repair's
count of 320 was taken after its slew and setup steps.

=====================  ============  ========  ==========  =========
class                  under 10 ps   under 0   worst (ps)  TNS (ps)
=====================  ============  ========  ==========  =========
register D             259           82        -10.5       -332.6
scan SI                52            11        -10.1       -76.5
SRAM ``addr_in``       2             0         +9.7        0
SRAM ``wd_in``         5             0         +4.1        0
tile pins, ports       0             0
total                  318           93
=====================  ============  ========  ==========  =========

Two unit pairs hold 238 of the 318 endpoints and 75 of the 93 below
zero: the image port's ``rotated`` registers into the banks'
``bank_load_data`` (140) and the coalescers' entry sums into their
``retire_sum`` (98). Both are register to register paths of 64 to 68 ps
through one mux level. No SRAM pin was failing.

The worst path of each class is given below in ps, launch clock early
and capture clock late, both at the fast corner.

==============================================  ======  =====  =======  ======  ======  ======  ======
endpoint (startpoint)                           launch  data   capture  CRPR    uncert  hold    slack
==============================================  ======  =====  =======  ======  ======  ======  ======
bank 2 ``bank_load_row[1]`` D                   330.3   68.1   414.0    -12.5   8.0     -0.6    -10.5
(image port ``load_row[1]``)
bank 4 ``retire_sum[12]`` D                     340.0   64.5   415.1    -18.5   8.0     7.4     -7.6
(entry 0 ``sum[12]``)
bank 4 ``hit[0]`` SI (bank 6 ``hit[0]``)        334.3   55.8   404.3    -18.5   8.0     6.5     -10.1
bank 2 acc. SRAM ``wd_in[47]``                  329.9   127.9  408.1    -12.5   8.0     50.0    +4.1
(``retire_merge_sum[39]``)
bank 1 acc. SRAM ``addr_in[3]``                 328.9   105.6  379.2    -12.5   8.0     50.0    +9.7
(``retire_row[3]``)
==============================================  ======  =====  =======  ======  ======  ======  ======

Launch and capture share only the first levels of the tree: the common
point of the first and the two SRAM paths is ``clkbuf_2_0_0_clk_core``
at 98 ps, that of the other two ``clkbuf_4_3_0_clk_core`` at 148 ps. The SRAM's hold check is its
Liberty value of 50 ps in every path. The SDC's 10% SRAM derate is a
cell delay derate, so it acts on the macros' own arcs and not on their
hold check.

2 Clock arrivals
----------------

Every SRAM clock pin hangs on the free running tree at depth 12 or 13,
alone on its leaf buffer. The coalescers' gates sit at depth 9 to 11,
with their registers two levels below them, and the banks' load gates
at depth 9 or 10. The table gives early arrivals at the fast corner in
ps under four views of the same tree: the placement estimate on which
the tree was built, the global route estimate that the repair sees, the
extracted final layout, and the global route estimate with the
router's wire estimates set to follow the extraction rules.

=================================  ===========  ============  ===========  ===========
sinks                              placement    global route  final        route, rules
=================================  ===========  ============  ===========  ===========
image port behind rotate gate      326.8-332.6  320.7-331.0   279.6-283.7  280.7-284.4
bank 2 behind load gate            329.3-332.0  361.9-368.3   293.2-300.6  292.4-295.4
bank 3 behind retire gate          335.6-337.3  362.7-365.9   293.7-296.0  294.8-297.4
bank 3 behind entry 0 gate         324.8-333.6  349.8-362.7   281.3-285.9  285.4-289.7
accumulator SRAM clock pins        325.5-340.5  328.8-361.9   273.8-294.8  276.1-297.5
every free register and macro      320.8-346.1  323.7-363.7   269.3-296.3  272.1-298.8
=================================  ===========  ============  ===========  ===========

The global route estimate puts the spine's sinks 50 to 70 ps later than
extraction, and unevenly. Bank 2's load gate is reached through four
chained trunk buffers across bank 2's channels (``clkbuf_leaf_3``,
``_8``, ``_18`` and ``_37``). From the placement estimate to the route
estimate its gate clock moves +38 ps and its registers +47 ps, against
+16 and +21 ps for the image port's rotate gate and registers.
Extraction puts the two branches 10 to 17 ps apart, the route estimate
35 to 40 ps.

In the extracted layout bank 3's retire registers are clocked about
10 ps after its entry registers, and the larger figures recorded for
R58 (36 to 53 ps) belong to the route estimate. The retire registers
launch the paths into the accumulator SRAMs, so their lateness adds
hold margin there, and pulling them earlier would take that margin
away. No sink needs to move.

3 Cause
-------

The hold misses at global route come from the stage's wire estimate,
not from the tree. The estimate times the spine's clock 50 to 70 ps
late and up to 30 ps unevenly between branches, so short paths from
earlier branches into later ones (image port into the bank load
registers, entries into the retire registers) fall under the margin.
Extraction does not show that skew. With the estimate following the
extraction rules the same database has 13 endpoints under the margin
and none below zero (worst +3.9 ps), and the arrivals match the final
layout's within 5 ps. R56's tree, timed the same way, has 79
endpoints under the margin and 6 below zero, so release 1.2's tree is
the more exposed one, but the error lies in the estimate in both.

The repair then adds more than the misses need, because it pads to
about twice its margin. Run on the state after the stage's setup
repair, it left no accumulator ``wd_in`` pin under 19.0 ps, no
``retire_sum`` D under 21.2 ps and no ``bank_load_data`` D under
23.6 ps, from 3 accumulator ``wd_in`` pins under 10 ps and 52 under
20 ps before.
Buffers padded at a register output also delay that register's other
loads, such as the retire adder into the SRAM's write data, which is
the path that sets the cluster's setup slack at sign-off.

4 Buffers that the repair chose
-------------------------------

The global route and detailed route stages added 3,276 hold buffers
over the tree stage's 1,575, all of them BUFx2 (2,369) and BUFx4 (907)
in RVT, as at the tree stage (1,038 and 537). The table counts the
final netlist's 4,838 hold buffers by the classes of every endpoint
whose hold paths pass them.

=================================  =================  ======================
classes of the endpoints behind    final (4,838)      added after the tree
=================================  =================  ======================
register D only                    2,900              2,215
scan SI only                       440                265
SRAM pins only                     1,329              658
register D and SRAM ``wd_in``      112                111
other mixes                        57                 27
=================================  =================  ======================

By the worst path through them the added buffers lie on the image port
into the bank load registers (722), the entries into ``retire_sum``
(627), ``evt_data`` into the dispatcher's input register (307),
``retire_merge_sum`` and ``retire_sum`` into the accumulator SRAMs (290
and 268), and the bank load registers into the image SRAMs (108).

5 Fix tried
-----------

The global route stage was run again on a copy, from R58's tree
database, with one change: the router's own setting that makes its wire
estimates follow the extraction rules of the final stage
(``rcx_patterns.rules``) is made after the first global route, ahead of
the first estimate. Being the router's own command it belongs in a hook
under tools/, sourced by ``flow/cluster_global_route.tcl`` there. The
detailed route and final stages followed unchanged, at four threads.
The stock script, rerun the same way, repeats R58 exactly (320
endpoints, 3,273 buffers, final +6.0 / +10.5 ps, the same final DEF).

The table compares the two runs with a third, in which the stock stage
repairs setup alone and leaves hold to the tree stage and the routed
repair. Sign-off was run with its slack check alone on each changed
layout's DEF.

=====================================  ================  ================  ================
figure                                 R58 (rerun)       estimate on       no hold repair
                                                         rules             at global route
=====================================  ================  ================  ================
under 10 ps / under 0 before repair    318 / 93          13 / 0            318 / 93
worst hold before repair               -10.5 ps          +3.9 ps           -10.5 ps
endpoints that the hold repair met     320               13
hold buffers added at global route     3,273             854               276
hold buffers added at detailed route   3                 0                 7
hold buffers of the top, final         4,838             2,365             1,845
global route stage setup / hold        +41.5 / +9.7 ps   +38.6 / +10.4 ps  +26.0 / +0.2 ps
final stage setup / hold               +6.0 / +10.5 ps   +34.9 / +10.1 ps  +19.2 / +10.2 ps
sign-off setup / hold                  +18.3 / +9.7 ps   +42.0 / +9.4 ps   +32.4 / +6.5 ps
design area at final                   110,816 um2       110,554 um2       110,573 um2
routing violations                     0                 0                 0
=====================================  ================  ================  ================

With the estimate on the extraction rules the top's hold buffers fall
under release 1.1's 2,933, and sign-off setup passes the +40 ps target
with hold at +9.4 ps against +5 ps. Leaving hold to the later repairs
saves more buffers but keeps the pessimistic estimate for the setup
repair, which ends 9.6 ps lower at sign-off and misses the target,
with 2.9 ps less hold. The setup repair at global route still mends
hold to 0 ps on its own (276 buffers), so that variant is not free of
hold buffering there either.

6 Clock gate enables
--------------------

``make gate-enables GATE_STAGE=...`` reports the setup slack of every
gate enable at the slow corner. With ideal clocks each gate's clock pin
is given, taken back, the latency from its early clock arrival to the
mean late arrival of its sinks in R58's tree stage (for a tile root gate
the tile's insertion from its timing view is added at the tile pin).
The table flow/torp_cluster_gate_latency.txt is written by ``make
gate-latency`` and holds defaults by kind for gates that R58 lacks
(SRAM gates estimated at 139.1 ps, a spine root gate at 619.8 ps).
Before routing each enable must keep 96 ps (the 40 ps target plus
56 ps, the most that routing took from one enable between R58's tree
and final stages), after routing 40 ps.

The worst enables of R58 by kind are given below in ps.

==================  ============  ==========  ======  ======================
gates               placement     tree        final   routing loss per gate
==================  ============  ==========  ======  ======================
8 tile root gates   371.4         382.0       395.9   -33.9 to +11.0
83 spine gates      83.0          44.9        98.7    -53.8 to +56.0
==================  ============  ==========  ======  ======================

The check fails at placement and at the tree stage on the image port's
two gates, whose enables come straight from the ports ``img_in_valid``
and ``img_out_ready`` (44.9 and 62.7 ps at the tree stage), and passes
on the final layout. Without the latency the placed report read
283.8 ps at the output gate. At the tree stage the tile gates came
within 13 ps of their placed figures, the spine gates on average 58 ps
below them, up to 260 ps: the repair after the tree added a slew buffer
on the input gate's enable (+60 ps), and its setup time grew from 62.8
to 76.0 ps with a real clock edge. ``make gate-enables-bad`` fails, as
it must, with a threshold of 1000 ps on the final layout and on the
tile's placed database, which holds no clock gate, and a placed
database without the latency table fails too.

7 Not checked
-------------

* The fix was not run through the rest of sign-off, nor through the
  project's own checks, and the tree was not built again. The tile is
  untouched by it.
* Why release 1.2's tree has the longer chained trunks in the spine
  than release 1.1's was not traced.
* The repair's padding to about 20 ps is read from its results, not
  from its settings.
* The enable report's defaults for SRAM gates and a spine gate are
  estimates, since R58 has neither, and its placed figures do not
  foresee data path repair after the tree.
