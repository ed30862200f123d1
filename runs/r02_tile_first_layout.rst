.. ----------------------------------------------------------------------
.. r02_tile_first_layout.rst    First layout of the projector tile
.. ----------------------------------------------------------------------

R02 and R03 First layout of the tile
====================================

The tile ran from synthesis to GDS (``make flow-torp_tile-final``) on
8 threads, with the RTL of commit da8b966 and the tile files as they
stood in the work tree. The flow is that of commit cae5d5f.

1 Floorplan
-----------

The outline was sized from the netlist as it stands after the scan
swap, with 16% of growth for tree and repair, at 58% utilization and a
height of 1.2 times the width. The scan swap adds 10.6% to the cell area.

========================  ====================
figure                    value
========================  ====================
netlist cell area         5096 um2
after scan swap           5638 um2, 7433 flops
die                       98.93 x 118.80 um
core                      96.77 x 116.64 um
pins                      438 on M5, 0.192 um
M5 and M6 strap pitch     8.06 and 8.64 um
scan chains               1859, 1859, 1859, 1856
========================  ====================

The die is 41% larger in area than the planned 70 x 84 um, because the
tile holds 7433 flops against the plan's estimate. The cluster die grows
with it (R05).

2 Timing
--------

After detailed placement, with ideal clocks and repair of slew and
load only, setup missed by 30.2 ps (TNS -373.7 ps, slow corner, scan
flops, clock gates, 5% derates, 30 ps uncertainty). The worst paths all
end in the first stage of a lane multiplier.

=======  ======  ======================================  =============================================
slack    levels  start                                   end
=======  ======  ======================================  =============================================
-30.2    25 (4)  ``g_lane[2].u_lane.kernel_v[6]``        ``g_lane[2].u_lane.u_kernel_multiplier.middle_product[20]``
-25.2    16 (3)  ``g_lane[1].u_lane.u_weight_multiplier  ``g_lane[1].u_lane.u_product_multiplier.low_product[21]``
                 .product[19]``
-18.1    25 (5)  ``g_lane[1].u_lane.tof_weight[2][7]``   ``g_lane[1].u_lane.u_weight_multiplier.middle_product[19]``
-12.2    15 (6)  ``u_setup.magnitude[0][2]``             ``u_setup.start_u[11]``
-11.9    15 (6)  ``slot_q[2]``                           ``bank_data_q[105]``
-10.8    22 (3)  ``g_lane[3].u_lane.u_kernel_multiplier  ``g_lane[3].u_lane.u_kernel_multiplier.product[31]``
                 .high_product[4]``
=======  ======  ======================================  =============================================

Levels count the cells between the two flops, buffers and inverters
in parentheses. The multiplier's first stage (partial products and
compression into ``low``, ``middle`` and ``high`` products) takes about
25 levels, which is the limit at 937 ps. An earlier revision of the RTL
missed by 54.6 ps on ``u_tables.mode[1]`` to the product multiplier's
operand select, where the mode register fanned out to 64 select bits
through five buffers.

The clock tree, timing repair and repair on extracted wires closed the
tile. The tree's skew is 33.9 ps at about 200 ps of insertion. Hold
repair added 1404 buffers over the three stages, and the shift paths
needed none beyond those of the functional mode.

=============  =========  ==========  =======
stage          setup WNS  TNS         hold WNS
=============  =========  ==========  =======
detail place   -30.2      -373.7      -16.5
clock tree     +25.9      0           +10.0
global route   +11.7      0           +11.6
final          +14.7      0           +12.8
=============  =========  ==========  =======

3 Routing
---------

The router left no violation, and the final cell area of 5995 um2 is
6.3% over the scan netlist, within the 8 to 24% allowed, so the routed
core is 53% used against the target of 58%. The outline could shrink by
about 4% if the tile stays at this size. SLVT cells are 14.9% of the
cells and LVT 11.1%.

4 Sign-off timing
-----------------

Sign-off's timing group on the routed tile of R08 (``signoff run
signoff/torp_tile.toml --only timing``) passed slack, clocks, sdc,
constrained, exceptions, corners and parasitics, with a setup slack of
31.6 ps and a hold slack of 12.0 ps over both modes and corners. It
failed electrical, since 123 ports met logic with no buffer between:

    fail port_buffers: 123 ports meet logic with no buffer or pad between

The placement stage now buffers every input and output port before
repair (R11, R12, RTL with 7881 flops). Sign-off's electrical and slack
checks then passed, with 37.3 ps of setup and 12.0 ps of hold slack.

The other sign-off groups (function, logic, layout, decks) were not
run on the tile.
