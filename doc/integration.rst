.. ----------------------------------------------------------------------
.. integration.rst    Integration notes of the projector cluster
.. ----------------------------------------------------------------------

==============================================
Projector Cluster Integration ``torp_cluster``
==============================================

The cluster is a hard block that projects PET list-mode events through
a 32 x 32 x 8 voxel slab held in its own sixteen SRAMs. Eight projector
tiles stand in two rows of four around a central spine that holds the
SRAMs and the top logic. The reconstruction die carries the block four
times. It takes events on its west edge, returns forward results on its
east edge and exchanges image beats on its south edge, all on
``clk_core``. The register port and the IEEE 1687 access port run on
clocks of their own. Power enters only through bumps on M9.

The function, ports and registers are defined in the *Tube-of-Response
Projector Cluster* specification and the *Projector Cluster Interface*.
This document gives what the die needs to place, feed, clock, reset and
test the block. Every figure names the layout it was measured on.
Sections 1 and 2.1 give release 1.2's outline, pins, layers and bumps,
from the layouts of both levels built from a clean checkout of commit
2db4dd8, called below the final layout of commit 2db4dd8 (runs R57 and
R58). Release 1.3 keeps that outline. The clock insertion delays and
the interfaces' slack in sections 3.2 to 4 are those of release 1.3's
layouts, built from a clean checkout of commit 3a61ef1 (run R63) and
called below the final layout of commit 3a61ef1. The scan chain lengths
of section 6.3 are those of release 1.0's layouts, built from a clean
checkout of commit 310e118; they were not measured again.

1 Outline
=========

1.1 Size and placement of the parts
-----------------------------------

The outline of the final layout of commit 2db4dd8 is listed below, from
its DEF and the tile's.

====================  ==================================================
item                  value
====================  ==================================================
die                   409.104 x 409.320 um (0.1675 mm2)
core                  404.784 x 405.000 um, 2.16 um from every edge
tile                  93.528 x 112.320 um abstract, eight instances
tile pins             438 signal pins on the tile's bottom edge, M5,
                      x = 4.812 to 88.716 um at 0.192 um; supply pins
                      are the tile's M6 straps
north row             ``u_tile0`` to ``u_tile3`` at y = 294.816 um, R0
south row             ``u_tile4`` to ``u_tile7`` at y = 2.16 um, MX
tile columns          x = 2.16, 105.84, 209.52 and 313.2 um
channels              10.152 um between the tiles of a row
spine                 y = 114.48 to 294.816 um, between the rows
SRAM block            x = 98.064 to 365.776 um, y = 162.528 to 246.816 um
====================  ==================================================

Each tile's pin edge faces the spine. The eight accumulator SRAMs
(256x128) stand in one row with their lower edge at y = 162.528 um, and
the eight image SRAMs (256x64) stand between them in four stacks of two,
banks 0 and 1 in the first. The die area of 167,454 um2 is within the
goal of at most 169,500 um2 of the sign-off limits. Release 1.0 and 1.1
had a die of 412.128 x 412.560 um with a tile of 94.176 x 113.400 um.

1.2 Pins
--------

The block has 887 signal pins and no supply pins. The table below
counts them per edge and layer in the DEF of the final layout of commit
2db4dd8. Spans are those of the pin centres.

=====  =====  ====  ==========================  ============================================
edge   layer  pins  span and pitch              interfaces
=====  =====  ====  ==========================  ============================================
west   M4     304   y = 175.596 to 233.772 um,  event input, register port, 1687 access,
                    0.192 um                    scan, ``clk_cfg``, ``tck``, the three resets
east   M4     66    y = 198.444 to 210.924 um,  forward results
                    0.192 um
south  M7     516   x = 23.248 to 385.808 um,   image load and accumulator unload
                    0.704 um
north  M5     1     x = 204.540 um              ``clk_core``, in the centre channel
=====  =====  ====  ==========================  ============================================

The image port pins spread over the whole south edge, and their wires
run north over the south tile row on M7. The chip's image fabric should
therefore meet the south edge along its full width rather than at one
point.

1.3 Routing layers
------------------

The tiles route M1 to M6 inside their outlines. The top routes signals
on M2 to M7 and crosses the tiles on M7. M8 and M9 carry only the
cluster's supply grid. The use of each layer in the final layout of
commit 2db4dd8 is listed below, with the strap pitch of each net.

=====  =======  ==================================================  ===================================
layer  signals  supply                                              pins
=====  =======  ==================================================  ===================================
M1     access   cell rails
M2     yes      cell rails
M3     yes
M4     yes      SRAM supply pins                                    west and east edges
M5     yes      straps of 0.12 um at 8.64 um, 2.16 um at SRAMs      ``clk_core``, tile signal pins
M6     yes      straps of 0.288 um at 8.64 um                       tile supply pins
M7     yes      straps of 0.544 um at 5.4 um                        south edge
M8     no       81 horizontal straps of 1.6 um, pairs at 10 um
M9     no       144 vertical straps of 1.8 um, VDD and VSS
                interleaved at 1 um spacing, pairs at 5.6 um
=====  =======  ==================================================  ===================================

M1 carries only short pin access wires. Inside each tile, M5 holds 32
straps of each net, 0.12 um wide at 2.832 um (eight pairs a lane
column), and M6 holds 25 straps of each net, 0.288 um wide at
4.352 um, from the tile's DEF of the same commit.

The straps take 31.0% of M8 and 61.3% of M9, and the cluster draws
nothing above M9. The chip can route across the block on M8 in the
5.8 um between strap pairs. M9 leaves no room for the chip's signals,
since the gaps between its straps are the 1 um that straps of that
width need. The chip places its bumps above M9 (section 2).

2 Power
=======

2.1 Bumps
---------

The grid of the cluster was drawn for a bump array on a 50 um pitch,
centred on the die, with VDD and VSS alternating in a checkerboard.
Each bump feeds the M9 straps of its own net under its 16 um pad. The
pattern is listed below, from the bump feed points of the sign-off
configuration, which match those that the power grid stage wrote for
the final layout of commit 2db4dd8.

==========================  ==============================================
item                        value
==========================  ==============================================
pitch                       50 um in x and y
array                       8 x 8, 64 bumps
bumps per rail              32 VDD, 32 VSS
first bump                  VDD at x = 29.552 um, y = 29.660 um
rail of bump (i, j)         VDD where i + j is even, VSS where it is odd
pad                         16 um
feed layer                  M9
straps under a pad          three under every VDD bump, three under the
                            VSS bumps of columns 0 and 7, two under the
                            other VSS bumps
feed points                 16 a strap, in two lines 0.9 um apart along
                            the strap, 2 um apart along each line
feed points per bump        48 VDD, 32 or 48 VSS
feed points per rail        1,536 VDD, 1,152 VSS
supply                      0.63 V at the slow corner
==========================  ==============================================

The M9 pair pitch of 5.6 um does not divide the 50 um bump pitch, so
the straps lie 0.4 um further east under the pads of each column than
under those of the column before. Each instance on the die must stand
so that the chip's bumps fall on these 64 positions with these rails,
because the cluster's feed points lie on the M9 straps under them. The
static drop from the bumps to the tile pins is limited to 2.1% and the
drop inside a tile to 0.3% at peak power. At 1.25 times peak these
become 2.625% and 0.375%, which together make the specification's 3%.

2.2 Supply current
------------------

The chip sizes its supply to the cluster from the power grid report
(*Power grid report*, sections 1 and 3). It gives the power of the
top's standard cells, the eight tiles and the sixteen SRAMs at the
typical corner, over the testbench's sustained back-projection window
(peak) and over its idle run (idle), and the current of each rail and
bump. The SRAMs are counted at their stated full-access power, so the
totals are estimates. Current is power over the 0.63 V supply of the
drop analysis. The currents are those of doc/grid_report.rst. The
static drops at peak and at 1.25 times peak are given in the same
report.

3 Clocks
========

3.1 Clock entry
---------------

The three clocks are unrelated. Their pins and periods are listed below.

============  ===========================  ==========  ==========
clock         pin                          functional  scan shift
============  ===========================  ==========  ==========
``clk_core``  north edge, M5, x = 206.076  0.937 ns    10 ns
``clk_cfg``   west edge, M4                4 ns        10 ns
``tck``       west edge, M4                20 ns       20 ns
============  ===========================  ==========  ==========

The trees were counted on the final layout of commit 3a61ef1 (R63). The
top holds 1,565 clock buffers (``make cell-growth``), 19 of them on the
``clk_cfg`` and ``tck`` trees, and 134 clock gates: the eight tile root
gates, the spine gate and 125 gates below the spine gate (SRAM, load
and entry gates). The ``clk_core`` tree is rooted in a
``BUFx12_ASAP7_75t_L`` and reaches 11,245 flops of the top, the clock
pins of the 16 SRAMs and those of the eight tiles. The tree is balanced
against the tiles' own insertion delay, which their timing models carry,
and each gate's enable is timed as a clock-gating check at its gate.
Each tile's clock passes a root clock gate (``ICGx2_ASAP7_75t_R``)
beside its clock pin, and the tile adds its own tree of 208 buffers for
its 6,984 flops. The gates close when a tile or the spine is idle, so
the load on ``clk_core`` changes with traffic.

3.2 Insertion delay
-------------------

The clock arrival at the registers that connect to the cluster's ports
was measured by ``make insertion-delays`` on the netlist and extracted
parasitics of the final layout of commit 3a61ef1 (R63), with the tile's
timing models of the same commit, one corner a session, without OCV
derates. Each figure is the arrival at a register's clock pin, midway
between early and late, from the rising edge at the clock pin of the
block, which the constraints drive from a ``BUFx2_ASAP7_75t_L``. The
results are listed below.

============  =========  ======  ========  =========  ========
clock         registers  corner  min (ps)  mean (ps)  max (ps)
============  =========  ======  ========  =========  ========
``clk_core``  812        SS      502.1     527.3      538.7
``clk_core``  812        TT      371.4     388.5      397.7
``clk_core``  812        FF      296.3     308.6      318.3
``clk_cfg``   69         SS      108.5     109.0      109.4
``clk_cfg``   69         TT      80.9      81.5       82.2
``clk_cfg``   69         FF      64.7      65.3       66.2
``tck``       79         SS      115.7     116.5      117.5
``tck``       79         TT      87.0      87.7       88.2
``tck``       79         FF      70.2      71.3       71.9
============  =========  ======  ========  =========  ========

The ``clk_core`` registers of each interface are clocked as follows at
the slow corner.

=================  =========  ========  =========  ========
interface          registers  min (ps)  mean (ps)  max (ps)
=================  =========  ========  =========  ========
event input        131        502.1     505.8      513.8
forward results    132        505.4     531.0      537.0
image port         549        503.5     531.6      538.7
=================  =========  ========  =========  ========

The latest registers are in the image port, 11.4 ps after the mean at
the slow corner, and the earliest are the event input's, 25.2 ps before
it. The arrivals of the 812 registers span 36.6 ps at SS, 26.3 ps at TT
and 22.0 ps at FF. The event input's registers stand on the free-running
tree, while most of the forward and image port registers lie behind the
spine gate or a load gate, whose tree ends later.

The clock reaches the gates, the tiles' clock pins and the SRAMs' clock
pins at the times listed below, measured in the same way. The load
gates are the register load gates of specification 2.4.

======================================  ======  ========  =========  ========
pins                                    corner  min (ps)  mean (ps)  max (ps)
======================================  ======  ========  =========  ========
root gates (``u_gate*.u_icg``)          SS      307.1     315.9      323.5
root gates                              TT      230.6     235.4      240.1
root gates                              FF      185.9     189.1      192.2
tile clock pins (``u_tile*/clk_core``)  SS      356.5     366.1      375.7
tile clock pins                         TT      265.8     271.2      277.4
tile clock pins                         FF      213.4     216.8      220.6
spine gate (``u_spine_gate``)           SS      142.6     142.6      142.6
spine gate                              TT      108.8     108.8      108.8
spine gate                              FF      89.2      89.2       89.2
SRAM gates, 16                          SS      411.2     456.5      482.6
SRAM gates                              TT      303.4     337.6      356.9
SRAM gates                              FF      241.6     269.2      284.8
SRAM clock pins, 16                     SS      478.9     525.0      553.0
SRAM clock pins                         TT      350.8     385.6      405.9
SRAM clock pins                         FF      277.3     305.4      321.5
load gates, 109                         SS      364.4     423.3      482.6
load gates                              TT      269.1     313.3      356.7
load gates                              FF      214.2     249.9      284.2
======================================  ======  ========  =========  ========

Each tile's clock pin is reached about 161 ps before the top's port
registers at the slow corner (366.1 against 527.3 ps), so that the
tile's own tree, which its timing model carries, brings the tile's
flops level with the top's. The image SRAMs' gates are moved up their
branch of the tree after it is built, so the image macros are clocked
up to about 50 ps before the registers around them (the earliest SRAM
clock pin, 478.9 ps).

3.3 What the chip's tree must match
-----------------------------------

Every port budget counts from the mean clock arrival at the cluster's
port registers. The chip must therefore clock its own registers at the
cluster's ports at the time the clock reaches the block's clock pin plus
that mean, at every corner. For ``clk_core`` the means are 527.3 ps at
SS, 388.5 ps at TT and 308.6 ps at FF (release 1.0's layout gave 494.0,
365.9 and 291.7 ps, so a chip tree balanced to those loses about 33 ps
of the port budgets at SS). Put another way, the chip's tree sees the
``clk_core`` pin of each instance as a sink with these insertion
delays. A chip-side register clocked earlier or later than that takes
the difference out of the port budget. The ``clk_cfg`` and ``tck``
budgets are wide (section 4), but the same rule holds with their means.
The four instances are identical, so the figures hold for each.

4 Port budgets
==============

The budgets of every interface are listed below. They come from the
specification's targets and the sign-off configuration of the cluster,
and the cluster's constraints set them in both modes. The time left
inside the cluster is the period less the budget and 30 ps of setup
uncertainty.

================  ================================  ==========  =====  ======  ======  ===========
interface         ports                             clock       edge   input   output  left inside
================  ================================  ==========  =====  ======  ======  ===========
event input       in ``evt_valid``, ``evt_data``,   clk_core    west   470 ps  470 ps  437 ps
                  out ``evt_ready``
forward results   in ``fwd_ready``, out             clk_core    east   420 ps  420 ps  487 ps
                  ``fwd_valid``, ``fwd_data``
image port        in ``img_in_valid``,              clk_core    south  375 ps  375 ps  532 ps
                  ``img_in_data``,
                  ``img_out_ready``, out
                  ``img_in_ready``,
                  ``img_out_valid``,
                  ``img_out_data``
register port     in ``cfg_req``, ``cfg_we``,       clk_cfg     west   2 ns    2 ns    1.97 ns
                  ``cfg_addr``, ``cfg_wdata``, out
                  ``cfg_ack``, ``cfg_rdata``
1687 access       in ``ijtag_sel``, ``ijtag_ce``,   tck         west   8 ns    8 ns    11.97 ns
                  ``ijtag_se``, ``ijtag_ue``,
                  ``ijtag_si``, out ``ijtag_so``
================  ================================  ==========  =====  ======  ======  ===========

The worst setup slack of each interface on the final layout of commit
3a61ef1 (R63, ``make insertion-delays``, without OCV derates) is listed
below in ps, inputs and outputs apart. Sign-off times the same paths with
its derates, so its figures are smaller.

================  ===========  ===========  ===========  ===========  ===========  ===========
interface         SS input     SS output    TT input     TT output    FF input     FF output
================  ===========  ===========  ===========  ===========  ===========  ===========
event input       80.7         174.8        200.1        254.1        263.6        295.6
forward results   147.5        135.3        255.9        239.5        316.8        298.2
image port        85.0         123.0        216.4        255.6        286.6        331.9
register port     1,262.5      1,657.3      1,497.4      1,766.8      1,628.6      1,827.8
1687 access       4,964.5      11,638.2     4,973.9      11,752.3     4,980.4      11,814.5
================  ===========  ===========  ===========  ===========  ===========  ===========

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF, and
every minimum input and output delay is 0. The 1687 budget is 40% of
the ``tck`` period on each side, taken by the chip's TAP. In scan shift
the clocks run at 10 ns and the functional budgets above still apply.

The scan ports and the resets are constrained as follows.

==========================  ===================  ==========  ==========
ports                       reference            functional  scan shift
==========================  ===================  ==========  ==========
``scan_in[37:0]``,          clk_core             100 ps      4 ns
``scan_out[37:0]``
``scan_in[38]``,            clk_cfg              100 ps      4 ns
``scan_out[38]``
``scan_en``, ``test_mode``  none                 held at 0   held at 1
``rst_core_n``              its synchronizer     235 ps      235 ps
``rst_cfg_n``               its synchronizer     1 ns        1 ns
``ijtag_reset_n``           the 1687 network     5 ns        5 ns
==========================  ===================  ==========  ==========

The reset bounds are maximum delays from the pin, each a quarter of its
domain's period, with no hold check. Nothing outside the cluster uses
the scan ports in functional mode, so their 100 ps budget leaves most of
the period to the wires across the die.

5 Resets
========

Each clock domain has an asynchronous, active-low reset of its own.
How each one reaches its logic is listed below.

=================  ==========  ======================================  ======================================
reset              clock       path inside the cluster                 takes effect
=================  ==========  ======================================  ======================================
``rst_core_n``     clk_core    two-flop synchronizer, root register    top control flops at the 5th rising
                               held two cycles longer at release, 11   edge after the pin falls, tiles at
                               leaf registers, and one more register   the 6th, release at the 7th and 8th
                               at each tile's root gate                rising edge after the pin rises
``rst_cfg_n``      clk_cfg     two-flop synchronizer, root register,   at the 5th rising ``clk_cfg`` edge
                               one leaf register                       after the pin falls, release the same
``ijtag_reset_n``  tck         clear pins of the 1687 network, and a   assertion at once, release at the
                               two-flop release synchronizer           2nd rising ``tck`` edge after the pin
                                                                       rises
=================  ==========  ======================================  ======================================

The core and configuration logic has synchronous resets, so
``clk_core`` and ``clk_cfg`` must run while their resets are asserted,
and each reset must stay low over at least two rising edges of its
clock for the synchronizer to sample it. The core reset's root is held
two cycles longer than the synchronizer's output, so that even a reset
of that minimum keeps the top's core flops in reset until the tiles'
flops have taken it. While ``test_mode`` is 1 both
synchronized resets are held released, so that scan controls the flops
from the ports.

Once the cluster has been reset after power-up, no order is required
between the three resets, and each may be asserted alone at any time.
At power-up the three are asserted with the clocks running and then
released (*Projector Cluster Interface*, section 7). ``rst_core_n`` is
then released no earlier than the sixth rising ``clk_cfg`` edge after
``rst_cfg_n`` fell, because until the configuration reset has taken
effect the register port side's request and state are undefined, and a
core leaving reset earlier can take them as an access. What each reset
does alone is listed below.

=================  ===========================================================
reset              effect when asserted alone
=================  ===========================================================
``rst_core_n``     All core state returns to reset, transfers in flight are
                   discarded, and ``evt_ready``, ``img_in_ready`` and
                   ``img_out_valid`` are 0. The tile root gates stay open
                   during the reset and for 8 cycles after it. The eight
                   accumulator SRAMs are then cleared in 256 cycles before
                   events or image beats are taken. The image SRAMs and the
                   tile tables K and G keep their contents. A BIST run is
                   abandoned and ``BIST_STATUS`` clears. A core register
                   access waits for the release and then completes.
``rst_cfg_n``      The register port returns to idle with ``cfg_ack`` at 0.
                   An access in progress is abandoned, and a write that has
                   already crossed to the core completes there without an
                   acknowledge. The core runs on undisturbed.
``ijtag_reset_n``  Every SIB closes and every 1687 data register bit returns
                   to 0, so tile disable and clock force end and the BIST
                   start bit falls. A BIST run in progress runs to its end.
=================  ===========================================================

Each side of the register handshake is gated by the other side's reset
state through a synchronizer, so neither side acts on a request or
acknowledge from a domain that is in reset.

6 Test access
=============

6.1 IEEE 1687 network
---------------------

The chip's IEEE 1149.1 TAP reaches the cluster's IEEE 1687 network
through the ``ijtag_*`` ports. For the chip's description of its access
network in the Instrument Connectivity Language of IEEE Std 1687-2014,
*IEEE Standard for Access and Control of Instrumentation Embedded within
a Semiconductor Device* (the clause on the Instrument Connectivity
Language), the ports take the functions listed below.

=================  =================  ==============================
port               ICL port function  notes
=================  =================  ==============================
``ijtag_si``       ScanInPort         sampled on the rising edge
``ijtag_so``       ScanOutPort        from the last bit of the path
``ijtag_sel``      SelectPort         gates every operation
``ijtag_ce``       CaptureEnPort
``ijtag_se``       ShiftEnPort
``ijtag_ue``       UpdateEnPort
``tck``            TCKPort            20 ns
``ijtag_reset_n``  ResetPort          active low
=================  =================  ==============================

Nine segment-insertion bits (SIB) form the path. Each SIB is a one-bit
scan register with an update bit, and when the update bit is 1 its
segment is inserted between the SIB's bit and the next element, segment
bit 0 first. The path from ``ijtag_si`` is listed below in order.

========  ===============  ======  =================================
position  element          length  segment when open
========  ===============  ======  =================================
1         SIB 0, BIST      1       BIST data register, 18 bits
2         SIB 1, tile 0    1       tile 0 data register, 3 bits
3         SIB 2, tile 1    1       tile 1 data register, 3 bits
4         SIB 3, tile 2    1       tile 2 data register, 3 bits
5         SIB 4, tile 3    1       tile 3 data register, 3 bits
6         SIB 5, tile 4    1       tile 4 data register, 3 bits
7         SIB 6, tile 5    1       tile 5 data register, 3 bits
8         SIB 7, tile 6    1       tile 6 data register, 3 bits
9         SIB 8, tile 7    1       tile 7 data register, 3 bits
========  ===============  ======  =================================

After a reset the path is 9 bits long. With the BIST SIB open it is 27
bits, with every tile SIB open 33 bits and with all nine open 51 bits.
The bits of the data registers are listed below.

=============  ======  =========  ======================================
register       bit     operation  meaning
=============  ======  =========  ======================================
BIST           0       update     start, a rising bit requests a run
BIST           1       capture    done
BIST           2 + i   capture    fail of image SRAM i (i = 0 to 7)
BIST           10 + i  capture    fail of accumulator SRAM i
tile t         0       update     disable, takes the tile out of dispatch
tile t         1       update     clock force, holds the root gate open
tile t         2       capture    busy
=============  ======  =========  ======================================

Done and busy are synchronized into ``tck``, and the fail flags are
captured only once the synchronized done is 1, reading 0 before. The
update bits cross to ``clk_core`` through synchronizers.

6.2 Memory BIST
---------------

A run starts on a rising start bit. It waits until the cluster is
drained, then runs March C- on all sixteen SRAMs in parallel for 2,562
``clk_core`` cycles (2.40 us at 0.937 ns) and sets done. The SRAMs pass
when all sixteen fail flags are 0. Done falls when the start bit rises
and stays 0 until the new run has ended, and the flags clear when the
run starts, so a poll after a start never shows an earlier run. Done
and the flags then hold until the next start, and a core reset clears
done. The same results can be read in
``BIST_STATUS`` (bit 0 done, bit 1 pass, bit 16 + i image SRAM i, bit
24 + i accumulator SRAM i). Every SRAM holds zero after a run, so the
image is loaded again before forward projection. The bit-by-bit shift
sequence of a run is given in the *Projector Cluster Interface*, section
8.1.

6.3 Scan
--------

Scan is full scan with ``scan_en`` and ``test_mode`` at 1 in shift and
every chain on one clock. The chains are listed below, from the scan
stitch logs of the tile and the cluster in the final layout of commit
310e118.

=============  ==============================  ==========  ===========
``scan_in``    chain                           clock       flops
=============  ==============================  ==========  ===========
4t + 0         tile t, chain 0 (t = 0 to 7)    clk_core    1,806
4t + 1         tile t, chain 1                 clk_core    1,806
4t + 2         tile t, chain 2                 clk_core    1,806
4t + 3         tile t, chain 3                 clk_core    1,803
32 to 36       top, chains 32 to 36            clk_core    1,865 each
37             top, chain 37                   clk_core    1,860
38             top, chain 38                   clk_cfg     77
=============  ==============================  ==========  ===========

``scan_out`` carries the same numbering. The chains hold 57,768 tile
flops and 11,262 top flops, 69,030 in all. The longest chain has 1,865
flops, so one load at the 10 ns shift clock takes 18.65 us. The 1687
network, 79 flops with asynchronous clear and 18 status synchronizer
flops, is not scanned. With ``test_mode`` at 1 the tile root gates are
open and the reset synchronizers are released.

7 Hand-off views
================

``make views`` (``flow/views.mk``) writes the views of both levels from
their final layouts. The cluster's views go to ``views/torp_cluster``
and the tile's to ``views/torp_tile`` in the build folder. They are
listed below.

=============  ==========================================  =====================================
view           cluster                                     tile
=============  ==========================================  =====================================
layout         ``torp_cluster.gds``                        ``torp_tile.gds``
abstract       ``torp_cluster.lef``                        ``torp_tile.lef``
Liberty        ``torp_cluster_slow.lib``,                  ``torp_tile_slow.lib``,
               ``torp_cluster_typical.lib``,               ``torp_tile_typical.lib``,
               ``torp_cluster_fast.lib``                   ``torp_tile_fast.lib``
netlist        ``torp_cluster.v``
parasitics     ``torp_cluster.spef``, for every corner
constraints    ``torp_cluster_func.sdc``,
               ``torp_cluster_shift.sdc``
=============  ==========================================  =====================================

The cluster's Liberty models are written one corner a session from the
routed database and its parasitics, with the tiles as their own models.
They hold the arcs of both modes. The extraction rules hold one model,
so one SPEF serves every corner. The tile's views are those that the
cluster's layout was built with.

In each hand-off SDC a port budget refers to one named register, whose
clock arrival is nearest the mean of the port registers at every
corner, and a comment lists that register's early and late arrival at
slow, typical and fast.

The check arcs of the cluster's models carry its derates, but the
clock-to-output arcs carry none. A chip SDC that times the cluster from
its models must therefore apply its own 5% derates
(``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell and net
delays), as the cluster's SDC does. This was found when the views were
read back (``make check-views``) as a chip reads them, from the
abstract and models in a wrapper with the port budgets of the sign-off
configuration.

8 Open items
============

Open items are listed in the README and in ``signoff/pending``.
