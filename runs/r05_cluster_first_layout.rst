.. ----------------------------------------------------------------------
.. r05_cluster_first_layout.rst    First layout of the cluster top
.. ----------------------------------------------------------------------

R05 and R06 First layout of the cluster
=======================================

The cluster ran from synthesis to GDS (``make flow-torp_cluster-final``)
with the tile as a hard block: its abstract and its timing models of
the slow, typical and fast corners were written from the routed tile of
R03, one corner a session, from constraints without the driving cells.
The flow is that of commit cae5d5f.

1 Floorplan
-----------

The die follows from the tile: four tiles and three 10 um channels
across, two rows and the spine in a square. With the tile at
98.93 x 118.80 um (R02) the die is 431.1 x 431.5 um against the planned
330 um, and the spine is 169.5 um high, with logic bands of 42.8 um
above and below the 84 um macro row. The macro row is 267.8 um wide and
leaves 111 um at the west end for the dispatcher, register block, 1687
network and BIST. All macros stand as planned, which the floorplan check
confirms (``make check-floorplan-torp_cluster``).

2 Routing faults and their cure
-------------------------------

The first detailed route left 9106 violations, all in the south tile row.
The 516 image port pins sat at 0.128 um pitch under the centre of the
south edge, and the router took their wires up the 10 um centre channel
on M2 to M5 instead of over the tiles on M7. Spreading the pins over the
whole south edge left 82. These were M8 straps 0.4 um apart (the rule is
1 um beside straps over 1 um wide), the spine's own M6 straps ending
against the tiles' edges, and a way into the upper image SRAM's lowest
pin, 48 nm above the lower SRAM's obstruction. Spaced M8 straps, a 1 um
grid halo round the tiles and a gap of six M4 tracks in each image stack
left none. Before that, 2340 tile pins had no access point, since the
tiles stood off the top's M5 tracks: block origins now snap to 0.432 um
in x and 0.048 um in y.

3 Timing
--------

After detailed placement, with ideal clocks, setup missed by 154.0 ps
(TNS -15.9 ns, 411 endpoints). The worst paths of each kind are listed
below, levels with buffers and inverters in parentheses.

=======  ======  ===========================================  ==============================================
slack    levels  start                                        end
=======  ======  ===========================================  ==============================================
-154.0   23 (7)  ``u_spine.g_bank[0].u_bank.u_coalescer       ``u_spine.g_bank[0].u_bank.u_acc_sram.u_macro``
                 .head[1]``                                   (``wd_in``)
-86.2    18 (13) ``u_spine.u_image_port.load_beat[1]``        ``u_spine.g_bank[7].u_bank.u_image_sram.u_macro``
-73.0    18 (12) ``u_spine.u_bist.expect_value``              ``u_spine.g_bank[7].u_bank.u_acc_sram.bist_fail``
-47.5    5 (4)   ``u_dispatcher.tile_evt_valid[0]``           ``u_tile0`` (``evt_valid``)
-40.4    17 (7)  ``u_dispatcher.tile_evt_valid[7]``           ``u_spine.g_tile[4].u_tile_port.tile_grant``
-19.9    16 (9)  ``u_dispatcher.tile_evt_valid[7]``           ``u_spine.g_bank[6].u_bank.u_coalescer.urgent[0]``
-10.3    14 (3)  ``u_fwd_arbiter.above_last[0]``              ``u_fwd_arbiter.fwd_data[19]``
=======  ======  ===========================================  ==============================================

The first is the retire path: the head pointer selects an entry and its
sums go through the write mux into the accumulator SRAM, which has a
10% derate, in the same cycle. The second and third cross the spine
from the image port unit and from the BIST controller to the far bank
(12 and 13 buffers on the way). The dispatcher's valid bits reach every
tile port's grant and every coalescer's fairness flags in one cycle.
These are cheaper to mend in RTL, by a register before the SRAM inputs
and a register stage in the spine-wide paths. The tree and repair
closed all of them in the flow.

=============  =========  ==========  =======
stage          setup WNS  TNS         hold WNS
=============  =========  ==========  =======
detail place   -154.0     -15888.7    -7.7
global route   +15.8      0           +10.9
final          +4.5       0           +13.9
=============  =========  ==========  =======

4 Open points
-------------

Hold repair added about 12,000 buffers at the top, most of them at the
SRAM inputs and behind the shift-mode repair, so the top holds 69,495
placed cells against 49,382 after synthesis and the planned 34,000.
The clk_core tree puts each root gate's enable flop about 290 ps after
the gate's clock pin, since the tree balances the flop against the
tile's own insertion. The tile's timing models carry no scan arcs,
because functional mode holds scan_en low, so shift paths into the tiles
are not timed at the top. SLVT cells are 23.9% of the top's cells.

5 Scan order and sign-off timing
--------------------------------

Of the hold buffers of R10, 4908 fed SI pins: the band walk strung
flops of different clock gates together, whose branches of the tree
stand up to 300 ps apart in shift mode. Chains now keep the flops of one
gate together, in the order of the walk (R13 to R16). SI pins then took
540 hold buffers, and the top's final netlist held 6637 hold buffers
against 12,524, with 67,212 placed cells against 74,179. The 1146
buffers at the accumulator SRAMs' data inputs remain.

Sign-off's timing group on the cluster of R10 (``signoff run
signoff/torp_cluster.toml --only timing``) passed slack in both modes at
both corners, with 6.8 ps of setup and 12.4 ps of hold slack, and passed
electrical, sdc, constrained and exceptions. It failed clocks on the
slew at register clock pins at the typical corner:

    fail slew/func/TT: 106.33 ps (at most 60), u_fwd_arbiter.held_data[480]$_DFFE_PP_/CLK; 56 of 8611 pins over

The tree builder now aims its sinks at 75 ps of slew at the slow
corner. The next run still failed the same 56 pins, now at 126.8 ps on
``u_spine.u_bist.expect_value``: they were the flops on a leaf
with an SRAM clock pin, which the SRAM's load slowed.

6 SRAM clock buffers
--------------------

Each SRAM's clock pin now hangs on a BUFx4 of its own beside the pin,
fed from the net ahead of the nearest flop's leaf buffer, so that the
SRAM is clocked with that flop and its pin load stays off the leaf
(R17 to R20). The hold buffers at the accumulator SRAMs' data inputs
(1146 in R16) went, the top's final netlist held 5904 hold buffers, and
setup at the clock tree stage rose from -146.8 to 0.0 ps.

Sign-off's clocks and slack checks on R20 then passed, with 11.9 ps of
setup and 12.5 ps of hold slack:

    PASS  clocks       22 of 22 items passed, 847 s
    PASS  slack        42 of 42 items passed, 220 s

7 Views with scan arcs
----------------------

The tile's timing models are now written with scan_en free, so that
they hold the scan arcs as well, and the top's case analysis picks the
mode (R21 to R24). The spine RTL had changed meanwhile (10,153 top flops
against 8516, chains of 1680), and the routed cluster missed by 6.6 ps
(TNS -19.5 ps) on the accumulator retire path, SRAM to SRAM in one
cycle:

    u_acc_sram.u_macro/clk -> rd_out[64]          240 ps (10% derate)
    u_coalescer.u_retire_adder, 11 cells           364 ps
    fanout of the adder's bit 80, 7 buffers        157 ps
    3 hold buffers, write mux -> wd_in[80]          95 ps

The read, add and write of a retire share one SRAM cycle here, so a
register on the read data or after the adder is the cheaper cure.

Not run: the other sign-off groups of the cluster, and flat timing
across the hierarchy.
