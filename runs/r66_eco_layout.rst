.. ----------------------------------------------------------------------
.. r66_eco_layout.rst    Release 1.4: the statistics ECO's layout run
.. ----------------------------------------------------------------------

R66 Release 1.4: the statistics ECO on release 1.3's routed top
===============================================================

The ECO stages of ``flow/eco.mk`` at 9fca0a8 were run with
``THREADS=4`` through ``make eco_final eco-views eco-compare
eco-compare-bad``. The start
database and netlists were release 1.3's routed top and its synthesized
netlist from a clean build of the release 1.3 sources, whose final
figures equal R62's (setup +62.7 ps, hold +12.2 ps, 110,368 um2), given
through ``ECO_START_DB`` and ``ECO_START_NETLIST``. The patched tree was
made by applying ``eco/rtl.patch`` to a copy of ``rtl/`` in
``build/eco/tree``, with a design file listing its sources, because the
tree's own make target was not yet in the branch.

1 Netlist change
----------------

The patched synthesis has 90 registers that release 1.3's lacks (the 16
bank bits, 8 sum bits, 64 counter bits and 2 load gates) and 131 start
pins whose function changed. The other 8,201 register pins whose logic
synthesis built differently were proved equal and left alone.

===================================  ======  ========
netlist step                         cells   um2
===================================  ======  ========
added, gross                         746     95.11
  registers and load gates           90
  clear gates and their inverter     97
  copied cone gates                  559
removed (left without a load)        162     19.62
net                                  584     75.48
===================================  ======  ========

The clear reaches ``EVENT_COUNT``, ``RESULT_COUNT`` and ``BUSY_CYCLES``
through one AND gate a bit behind a shared inverter, each proved to give
the new next state from the old one. The 32 bits of the read mux and
three bits of the register block's state machine were copied, and 162
cells of the old read mux and state logic were removed.

2 Faults found and fixed
------------------------

``make eco-compare`` first found four bank merge bits (banks 0, 2, 4
and 5) whose new cone took the complement of a hit bit. Release 1.3's
repair had rebuilt the inverters behind each coalescer's hit bits and
kept the gates' names, so the gate that drove a hit bit's complement in
the synthesized netlist drove the true value in the routed one. Every
place that the patch names in the routed database is now checked
against the start database's own netlist by simulation, and a net that
no place carries is built from the patched netlist instead. After the
fix the check proves the ECO netlist equal to the patched synthesis
(0 new registers, 0 changed pins, 24,222 pins proved equal), and
``make eco-compare-bad`` rejects release 1.3's netlist (90 new
registers, 131 changed pins).

The first placement put every bank's statistics bits at the spine's
middle, because the mean of all neighbours pulled them toward the sum
stage. A new register whose fan-in reaches start cells is now placed
among those cells, so each bank's bits stand beside its coalescer and
their clocks join eight different leaves.

The first routed layout missed setup by 56.8 ps on the sum stage to
counter paths. The counters' load gates had joined a net that feeds only
clock gates, one buffer level above the leaves, so the counters were
clocked 86 ps before the sum stage. Leaves are now the nets that feed
registers, and the gates hang one level lower. Placement repair aims at
the 40 ps target plus release 1.3's 56 ps routing loss, and the repair
on extracted routes at the target.

3 Timing of the new paths
-------------------------

The table gives the worst setup slack of each new path group at the
slow corner in ps: on placement estimates before and after repair, and
on the final layout with its own extraction.

=========================  ========  ========  ========
path group                 placed    repaired  final
=========================  ========  ========  ========
coalescer to bank bits     +105.5    +192.1    +112.3
bank bits to sum stage     -425.3    +129.5    +71.8
sum stage to counters      -756.4    +59.2     +42.3
counter increments         -609.8    +52.2     +42.8
sum stage to load gates    +241.8    +442.4    +407.4
clear to counters          +72.6     +287.9    +282.8
read mux                   -151.9    +146.6    +85.2
register block state       +122.0    +160.8    +149.7
=========================  ========  ========  ========

The layout's figures before and after the ECO are given below.

===============================  ==========  ==========
figure                           R62         R66
===============================  ==========  ==========
setup WNS, slow (ps)             +62.7       +42.3
hold WNS, fast (ps)              +12.2       +10.2
shift mode setup / hold (ps)     n/a         +168.4 / +10.2
cell area (um2)                  110,368     110,482
cells added, gross               n/a         1,176
area added, gross (um2)          n/a         133.12
start cells moved                n/a         0
start cells resized              n/a         0
router violations                0           0
antenna violations               n/a         0
===============================  ==========  ==========

``make gate-enables GATE_STAGE=final`` on the ECO database passes: 136
gates at 40 ps or more, the worst 97.8 ps at the image port's input
gate as in release 1.3, and the new load gates at 300.5 ps
(``WRITEBACK_COUNT``) and 322.6 ps (``MERGE_COUNT``).

Repair on placement estimates added 431 cells, among them 50 buffers
for slew, 107 for setup and 285 hold buffers on 58 endpoints, and removed
13 buffers. The repair on extracted routes added one cell and resized
seven new ones. 1,766 nets were routed
again, 491 of them after losing their wires. The 88 new scan flops went
into four of the six ``clk_core`` chains, which now hold 1,872 to 1,948
flops (4.1% apart).

4 Not run
---------

* Sign-off of the ECO (equivalence, rtl, frozen layout, DRC, LVS, drop,
  power and the bench on the ECO netlist) and the project's own checks
  on the ECO layout other than the gate enables (flat timing, scan
  shift, four-state reset, idle ratio).
* The 285 hold buffers were not traced path by path.
