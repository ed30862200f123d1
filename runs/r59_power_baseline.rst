.. ----------------------------------------------------------------------
.. r59_power_baseline.rst    Release 1.2's top power by group and unit
.. ----------------------------------------------------------------------

R59 Power of R58's top by group, unit and window
================================================

Release 1.3 stops the top's clocks where no work is, and each of its
changes is judged by the figure that it moves. This run records those
figures on release 1.2's final layouts (R58, layout runs f15b8ace3006
for the tile and 84489a841a89 for the cluster, the same layouts as
doc/grid_report.rst) before any change. No design file was changed.

The activity comes from the netlist runs of ``make netlist-activity``,
which now writes a third window, the sustained forward run, beside the
idle and back-projection windows. ``make power-breakdown`` then takes
the power of every cell of the top at the typical corner from each
window's activity and writes the tables below. Both ran at commit
a1036e4 on the netlists, databases and parasitics of R58:

.. code-block:: text

   make netlist-activity SIM_CPUS=8-11
   make power-breakdown

The netlist runs read the final netlists of both levels,
rtl/torp_pkg.sv, the model and the testbench, all as at a1036e4, with
tests/forward_monitor.sv and the scripts of this record. The simulator
ran two netlist runs at a time at two threads each, and the analysis
ran at two threads.

1 Windows and method
--------------------

Each window is found by a first netlist run of its bench test, and a
second run writes the activity of every net of the cluster from the
window's start to its end. The bench prints no times for the forward
run, so tests/forward_monitor.sv, built beside the locked bench, takes
the first period in which the bench measures while the model's mode is
forward (the 144-event sustained run), and the run fails if that period
is missing or empty. The table gives the three windows.

==========================  =================  ===========  =========  =====================================
window                      bench test         from (ns)    to (ns)    marked by
==========================  =================  ===========  =========  =====================================
idle                        idle               3,802        5,703      the bench's idle figures
peak (back-projection)      workload           2,670        10,318     the bench's ``bp_window`` figures
forward (sustained)         forward_sustained  3,187        10,165     tests/forward_monitor.sv
==========================  =================  ===========  =========  =====================================

The forward window spans 7,448 cycles of 0.937 ns, the cycles that the
bench counts for that run (29.01 lane slots a cycle, as on RTL), and
every netlist run ended with BENCH PASS.

The analysis reads the typical libraries, the SRAMs' Liberty views and
the tile's typical timing model, the cluster's final database and
parasitics, and one window's activity on every pin. It first reports
power with no clock defined, as the grid report and the idle check do.
It then defines the three clocks of the functional constraints
(clk_core, clk_cfg and tck, propagated) and reports again, so that
report_power puts the clock network in its Clock group. The groups are
defined as follows:

* Clock network is report_power's Clock group: every cell all of whose
  outputs carry a clock, that is the tree builder's buffers and the
  clock gates (the tiles' root gates and the gates of the coalescers,
  tile ports and image port). Its power is the cells' internal power
  and the switching power of the nets they drive, so the clock wires
  and the clock pins' capacitance count here.
* Registers is the Sequential group: flops and the other sequential
  cells whose outputs are not clocks. The internal energy that a
  flop's clock pin takes on every edge counts here.
* Logic is the Combinational group.
* Leakage is the leakage of all three groups, taken out of each.

Defining the clocks leaves the switching power of every cell unchanged
and moves the internal power of 3,683 cells on clock nets (flops, tree
buffers, clock gates and the SRAMs) by at most 0.41 uW each: the top's
total moves by 0.011% at idle and less in the other windows.

Each cell's unit is taken from its instance name. The rows are the
dispatcher (``u_dispatcher``), the tile ports
(``u_spine.g_tile[*].u_tile_port``), the request and return rotators,
the bank units (``u_spine.g_bank[*]``, coalescers and SRAM wrappers),
the image port, the result arbiter (``u_fwd_arbiter``), the register
block (``u_cfg_regs``, ``u_core_regs``, ``u_table_port``,
``u_counters``, ``u_drain``), BIST (``u_spine.u_bist``), the 1687
network (``u_ijtag``), the tiles' root gates (``u_gate0`` to
``u_gate7``), the clock tree (``clkbuf_`` and ``clkinv_`` cells of the
tree builder), the repair cells that carry no unit's name (``hold``,
``rebuffer``, ``remap``, ``fanout``, ``max_length``, ``load_slew``,
``input`` and ``output`` cells), the rest (the cluster's own
synthesized cells, the reset and test synchronizers and the spine's
four mode flops) and the taps, fill and decap cells, which draw
nothing in the analysis. A cell that matches no row or two rows stops
the target, and so does a sum that differs from report_power's by more
than 0.1%.

2 Power by group
----------------

The table gives the top's own standard cells (tiles and SRAMs left
out) by group in each window.

=====================  =======  =======  ==========
group                  idle mW  peak mW  forward mW
=====================  =======  =======  ==========
clock network            3.640    5.693       4.516
registers                4.084    8.226       6.052
logic                    1.503    7.808       8.561
leakage                  0.098    0.096       0.088
top in all               9.325   21.823      19.218
top, no clock defined    9.326   21.823      19.218
=====================  =======  =======  ==========

At idle the clock network and the registers draw 7.72 mW of the top's
9.33 mW (39% and 44%), logic 16% and leakage 1%. Nearly all of the
registers' idle power is internal power (4.03 of 4.09 mW in
report_power's Sequential line), which a flop takes on every clock edge
while its data stands still.

3 Power by unit
---------------

The table gives each unit's power in each window with its cell count.

===========================  =======  =======  =======  ==========
unit                           cells  idle mW  peak mW  forward mW
===========================  =======  =======  =======  ==========
dispatcher                     3,684    1.567    1.484       1.482
tile ports                     2,786    0.330    1.287       2.772
rotators                       4,942    0.203    0.837       2.196
bank units                    26,999    0.985    6.974       1.004
image port                     2,691    0.148    0.148       0.148
result arbiter                 2,231    0.867    0.714       0.828
register block                 1,509    0.414    0.422       0.422
BIST                             138    0.027    0.027       0.027
1687 network                     353    0.006    0.006       0.006
tile root gates                   24    0.024    0.036       0.036
clock tree                     1,302    3.611    5.608       4.453
repair cells without a unit   18,477    1.046    4.158       5.748
rest                             268    0.097    0.123       0.097
taps, fill and decap         210,237    0.000    0.000       0.000
top in all                   275,641    9.325   21.823      19.218
===========================  =======  =======  =======  ==========

The next table splits each unit's idle power by group.

===========================  =============  =========  =====  =======  =====
unit                         clock network  registers  logic  leakage  total
===========================  =============  =========  =====  =======  =====
dispatcher                           0.000      1.566  0.000    0.002  1.567
tile ports                           0.006      0.220  0.103    0.001  0.330
rotators                             0.000      0.000  0.196    0.007  0.203
bank units                           0.023      0.755  0.174    0.033  0.985
image port                           0.001      0.141  0.000    0.005  0.148
result arbiter                       0.000      0.866  0.000    0.001  0.867
register block                       0.000      0.413  0.000    0.001  0.414
BIST                                 0.000      0.027  0.000    0.000  0.027
1687 network                         0.000      0.006  0.000    0.000  0.006
tile root gates                      0.003      0.021  0.000    0.000  0.024
clock tree                           3.607      0.000  0.000    0.005  3.611
repair cells without a unit          0.000      0.000  1.002    0.044  1.046
rest                                 0.000      0.069  0.028    0.000  0.097
taps, fill and decap                 0.000      0.000  0.000    0.000  0.000
top in all                           3.640      4.084  1.503    0.098  9.325
===========================  =============  =========  =====  =======  =====

The clock tree dominates idle (3.61 mW), followed by the registers of
the dispatcher (1.57 mW), the result arbiter (0.87 mW) and the bank
units (0.76 mW), and by the repair cells (1.05 mW, mostly timing repair
buffers, 0.65 mW, and fanout buffers, 0.25 mW, by their names in the
cell files). No flop carries a rotator's name, so the rotators' power
is all logic, and the registers of the rotation count where their names
put them. Note that the dispatcher and the register block, about 2.0 mW
at idle, stay on the free clock in release 1.3.

4 Clock tree by net
-------------------

The tree builder names each buffer after the clock net that it was
built on, and the table splits the clock tree row by that net.

=========================  =====  =======  =======  ==========
clock tree on              cells  idle mW  peak mW  forward mW
=========================  =====  =======  =======  ==========
clk_core, free-running       358    3.582    3.582       3.582
clk_cfg                        8    0.019    0.019       0.019
tck                           13    0.006    0.006       0.006
tile root gates' outputs       8    0.000    0.071       0.070
bank units' gated clocks     741    0.003    1.686       0.003
tile ports' gated clocks     116    0.000    0.243       0.773
image port's gated clocks     58    0.000    0.000       0.000
=========================  =====  =======  =======  ==========

The free-running part of the clk_core tree draws 3.58 mW in every
window. The trees below the existing gates draw nothing at idle, which
also shows that the activity, not the defined clocks, sets the power
of gated clock nets.

5 SRAMs by window
-----------------

The SRAMs' figures rest on their Liberty views and are estimates. The
table gives them in each window.

=================================  =======  =======  ==========
SRAMs                              idle mW  peak mW  forward mW
=================================  =======  =======  ==========
8 image (256x64)                    23.998   23.998      25.271
8 accumulator (256x128)             23.998   24.108      23.998
all sixteen                         47.996   48.106      49.269
of which leakage                     2.062    2.062       2.062
all sixteen, no clock defined       48.003   48.107      49.272
tiles' output nets (Macro group)     0.000    0.142       0.046
=================================  =======  =======  ==========

Each macro draws 3.000 mW at idle (2.871 mW internal on its clock pin
and 0.129 mW leakage), the same for both sizes. Access adds little: the
accumulators add 0.11 mW in all at peak, where the image macros are not
accessed, and the image macros 1.27 mW in the forward window, where the
accumulators are not. The SRAMs therefore draw about 48 mW whatever
they do while their clocks run. The last row is the switching power of
the nets that the tiles drive into the top, which report_power counts
in its Macro group and which belongs to neither the top's cells nor
the SRAMs.

6 Comparison with the grid report
---------------------------------

The analysis with no clock defined is the grid report's, on the same
layouts and the same idle and back-projection windows, and gives its
figures again.

=========================  ===========  ==========================  ==========================
figure                     grid report  this run, no clock defined  this run, clocks defined
=========================  ===========  ==========================  ==========================
top, idle                  9.33 mW      9.326 mW                    9.325 mW
top, peak                  21.82 mW     21.823 mW                   21.823 mW
SRAMs, idle                48.0 mW      48.003 mW                   47.996 mW
=========================  ===========  ==========================  ==========================

The figures agree to the grid report's last digit. Defining the clocks
takes 1.1 uW from the top at idle and 7 uW from the SRAMs (0.01%), all
of it internal power, so the tables above describe the grid report's
figures. The netlist runs repeat the windows of R57 and R58 exactly.

7 Checks and bad inputs
-----------------------

Each window's cells sum to report_power's group lines and the unit rows
to its total:

.. code-block:: text

   PASS idle Clock, cells against report             3.6442 mW against     3.6442 mW (-0.0000%)
   PASS idle top, unit rows against report           9.3246 mW against     9.3246 mW (-0.0000%)
   PASS idle top, no clock against clocks            9.3257 mW against     9.3246 mW (+0.0114%)
   PASS peak top, unit rows against report          21.8228 mW against    21.8228 mW (+0.0000%)
   PASS forward top, unit rows against report       19.2178 mW against    19.2178 mW (+0.0000%)
   POWER BREAKDOWN PASS: every cell of the top in one of 14 rows in each of 3 windows, sums within 0.1% of report_power

``make power-breakdown-bad`` gives the analysis the idle activity file
cut off half way and the table writer an empty forward window, and
passes only when both are rejected:

.. code-block:: text

   Error: power_breakdown.tcl, 43 STA-0169
   POWER BREAKDOWN FAIL: the power analysis of the idle window stopped
   POWER BREAKDOWN FAIL: the forward window is empty (3187 to 3187 ns)
   power-breakdown-bad: both bad inputs rejected, as they must be

The table writer was also seen to stop on a cell named outside every
unit, on a report without its Clock line and on one cell's power raised
by 0.1 mW (the Clock group's sum 2.2% and the top's 0.52% off); these
three cases are not part of the target.

The netlist runs of ``make netlist-activity`` took 61 min 40 s of wall
time with the forward window's two runs after the idle window's, where
they set the end (25.5 and 21.5 min). With the committed order, idle
then back-projection beside the forward window, a second run took
40 min 55 s and wrote the same three activity files byte for byte, and
the breakdown from them gave the same tables. The breakdown takes
53 s, and the bad inputs 42 s.

8 What was not measured
-----------------------

* Only the top and the SRAMs. The tiles' power is the grid report's.
* Only the typical corner, one seed of each bench test, and activity
  from netlist runs with one delay on every flop and none on other
  cells, so glitches are not counted.
* The SRAMs by their Liberty views only. The stated full-access power
  (3.0 and 5.0 mW), which the grid and drop figures use at peak, is not
  involved.
* The registers' clock-pin energy is not separated from their data
  energy, and the clock tree's wires are not separated from its cells.
* The forward window is the sustained run only, not the three batches
  by major axis that follow it.
