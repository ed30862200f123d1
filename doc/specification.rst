.. ----------------------------------------------------------------------
.. specification.rst    Projector cluster specification
.. ----------------------------------------------------------------------

==========================================================
Tube-of-Response Projector Cluster ``torp_cluster``
==========================================================

1 Design
========

The cluster projects PET list-mode events through a 32 x 32 x 8 voxel
slab held on chip. Each event is a line of response with a
time-of-flight (TOF) bin. In forward projection the cluster returns, for
each event, the line integral of the image along the tube of response.
In back-projection it adds each event's weighted ratio into a slab of
32-bit accumulators. Eight identical tiles (``torp_tile``) do the
geometry and arithmetic. A central spine holds the sixteen SRAMs, the
bank-to-tile crossbar, the coalescing scatter-add buffers, the event
dispatcher, the register block, memory BIST and the IEEE 1687 network.

The design is built at two levels.

=========  ================  =========  ====================================
level      module            instances  hardened
=========  ================  =========  ====================================
top        ``torp_cluster``  1          die of its own
tile       ``torp_tile``     8          partition, north row R0, south MX
=========  ================  =========  ====================================

The sizing parameter ``LANES`` (package ``torp_pkg``) sets the weight
lanes per tile. It is 4, one lane per voxel slot of the four-voxel word
that a tile receives per cycle.

2 Clocks, modes and resets
==========================

Three unrelated clocks are defined.

============  ==========  ==========  ======================================
clock         functional  scan shift  domain
============  ==========  ==========  ======================================
``clk_core``  0.937 ns    10 ns       tiles, crossbar, banks, dispatcher, BIST
``clk_cfg``   4 ns        10 ns       register port side of the register block
``tck``       20 ns       20 ns       IEEE 1687 network
============  ==========  ==========  ======================================

``clk_cfg`` and ``tck`` may run at their rated periods or slower, at any
phase to ``clk_core``.

The sign-off modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1.

Each domain has an asynchronous active-low reset port (``rst_core_n``,
``rst_cfg_n``, ``ijtag_reset_n``). The first two pass a two-flop
synchronizer and a registered reset tree. Every control flop of the
core and configuration domains (valid bits, states, counters, flags) has
a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Data registers that are qualified by a valid bit (descriptors, port
data, entry sums, table entries) have no reset, so no output that they
drive is used before a valid bit sets. The BIST fail flags are read only
with done, so they have no reset either and clear when a run starts.
The 1687 network is not scanned
and uses asynchronously reset flops. Its reset is asserted at once and
released through a two-flop synchronizer on ``tck``, so the network
leaves reset at the second rising ``tck`` edge after ``ijtag_reset_n``
rises.

2.1 Core reset alone
--------------------

While the core reset tree is asserted every tile root clock gate is held
open, and it stays open for ``TILE_RESET_HOLD`` (8) cycles after the
reset ends, so that the tiles' synchronous resets see clock edges. All
core state returns to its reset value: the mode becomes idle, the tile
enable mask becomes 0xFF, R, bin width and TOF scale take their reset
values, the counters and overflow flags clear, and descriptors, results
and contributions in flight are discarded. The tile tables K and G are
not reset and keep their contents. The image SRAMs keep their contents.

After the reset ends the bank units write zero into all 256 rows of the
eight accumulator SRAMs in parallel (256 cycles). ``evt_ready``,
``img_in_ready`` and ``img_out_valid`` stay low until this clear is done
and every tile is out of reset. A register access that targets the core
domain is not acknowledged until the core is out of reset.

2.2 Configuration reset alone
-----------------------------

The register port logic returns to idle and ``cfg_ack`` is low. An
access in progress is abandoned: a write that has already crossed to the
core domain completes there, and its acknowledge is dropped. The core
domain continues without interruption.

2.3 Test reset alone
--------------------

All segment-insertion bits close and every 1687 data register bit
returns to 0 (tile disable off, clock force off, BIST start low). A BIST
run in progress, or requested and waiting for its drain, continues to
its end.

2.4 Clock gating of the top
---------------------------

Below the tile root gates of section 7.2, the top's own ``clk_core``
registers are clocked in three classes. The free-running class takes
every edge of ``clk_core``. It holds the reset trees, the event input
register, the dispatcher with the eight pending descriptor registers and
their valid bits, the tile root gates' enable flops, the slot counters
of the tile ports and banks and the tile-port grant registers, the
forward result arbiter's valid bits and pointers, the drain and core
register logic, the table port, the counters, the image port's ready
register and the spine gate's own enable logic. The spine class is
clocked through one root gate (``u_spine_gate``) and holds the rest of
the spine: the tile-port request and return registers, the bank units
with their coalescing buffers, access flags and SRAM wrappers, the image
port's beat pipeline, the BIST controller and the result arbiter's data
registers. The third class is the sixteen SRAM clock pins, each behind a
gate of its own in its wrapper.

The request and return rotators take their data selects from copies of
the banks' and tile ports' slot counters on the spine clock. Each copy
loads the counter's next value at every spine edge, so it equals the
counter whenever the spine ran at the last edge, and stands still while
the spine is stopped: the requests held in the tile-port registers and
the read data held at the SRAMs' outputs then do not move through the
rotators at idle. A request or read return passes the rotators only
with the spine running, so it never meets a stale select. The grant
rotator and the banks' access flags keep the free-running counters.

The spine gate's enable flop is clocked by the free clock and resets
to 1. It is set in each of the four cycles that follow a cycle in which
any wake condition below holds, so the spine stops only after four
cycles without one, once every register of the spine class has taken
its last value from the free-running side.

* a tile root gate's enable is to be set (section 7.2: core reset and
  the hold after it, a descriptor waiting, a table write, a busy tile, a
  1687 clock-force bit)
* ``img_in_valid`` was 1 in the cycle before (a free-running flop
  samples it at the port), or a beat is taken in this cycle
* the image port has a beat in flight or a beat held at ``img_out``, or
  unload mode is set (unload reads run without end, section 7.5)
* a drain is requested (a drain-ruled write, or a BIST start from the
  1687 network until BIST runs)
* a core-domain register access is pending
* the spine is not idle: a request, read return, grant or contribution
  in flight, a coalescing entry not retired, BIST or the accumulator
  clear running
* a descriptor waits in the dispatcher or a forward result is held in
  the result arbiter

The spine's state can change only at a spine edge, so the enable may
read it. The conditions that start work come from the free-running
class one cycle before any spine register sees them, so no spine
register is ever asked to change while its clock is stopped. An event
accepted at edge E0 raises a tile's enable at E1, and the spine's
enable too, so the spine's first edge comes no later than the tile's
(E2) and the resume of section 7.2 is unchanged.

``img_in_ready`` is the image port's ready register gated with the
spine's enable. While the spine is stopped, a beat offered with
``img_in_valid`` first high in cycle V0 sets the wake flop at V1, the
enable at V2, and is accepted in cycle V2. With the spine running a
beat is accepted in the cycle it is offered, as before.

Each SRAM's clock gate passes an edge only in a cycle that accesses the
macro, and in every cycle while BIST or the accumulator clear drives
the macro. The enables come from registers beside the gates, so the
read path of section 7.3 keeps exactly five cycles. An image SRAM's
enable is its bank's access flag in forward mode, the bank's registered
load strobe, or the registered BIST level. The access flag is a copy of
the owning tile's request valid, loaded at E1 from the tile's port
through the slot rotation, in parallel with the tile-port register, so
that it equals the rotated request valid in the rotation cycle. An
accumulator SRAM's enable is the coalescer's retire state (read or add
cycle), the image port's unload read and clear strobes for the bank, or
the registered BIST level.

Register load gates replace the recirculating muxes of the wide data
registers that load only with a valid: the dispatcher's pending
descriptor registers (loaded when a descriptor is sent to the tile),
the result arbiter's result and output queue registers, the coalescer's
contribution register (loaded only when the bank's access flag shows a
granted contribution in back mode) and the bank's BIST row and value
registers (loaded while BIST or the clear drives the bank).

Every gate takes ``scan_en`` on its test enable, so every register of
every class shifts in ``shift`` mode.

3 Ports
=======

3.1 Top ports
-------------

The top ports are grouped by interface. Each handshake port transfers
on a rising ``clk_core`` edge at which both valid and ready are 1 (the
usual valid/ready rule). Every port is registered inside the cluster.

=====================  =========  ===========  ================================
port                   direction  width        interface
=====================  =========  ===========  ================================
``evt_valid``          in         1            event input, west
``evt_ready``          out        1            event input
``evt_data``           in         128          event input
``fwd_valid``          out        1            forward results, east
``fwd_ready``          in         1            forward results
``fwd_data``           out        64           forward results
``img_in_valid``       in         1            image load, south
``img_in_ready``       out        1            image load
``img_in_data``        in         256          image load
``img_out_valid``      out        1            accumulator unload, south
``img_out_ready``      in         1            accumulator unload
``img_out_data``       out        256          accumulator unload
``cfg_req``            in         1            register port, west, clk_cfg
``cfg_we``             in         1            register port
``cfg_addr``           in         16           register port
``cfg_wdata``          in         32           register port
``cfg_ack``            out        1            register port
``cfg_rdata``          out        32           register port
``ijtag_sel``          in         1            1687 access, west, tck
``ijtag_ce``           in         1            capture enable
``ijtag_se``           in         1            shift enable
``ijtag_ue``           in         1            update enable
``ijtag_si``           in         1            scan data in
``ijtag_so``           out        1            scan data out
``scan_en``            in         1            scan, west
``test_mode``          in         1            scan
``scan_in``            in         SCAN_CHAINS  scan
``scan_out``           out        SCAN_CHAINS  scan
``clk_core``           in         1            north edge, centre channel
``clk_cfg``, ``tck``   in         1            west
``rst_core_n``         in         1            west, asynchronous
``rst_cfg_n``          in         1            west, asynchronous
``ijtag_reset_n``      in         1            west, asynchronous
=====================  =========  ===========  ================================

``evt_ready`` is low while the core is in reset or clearing, outside the
forward and back modes, while a drain is pending (section 7.7), while no
tile is enabled, and while the event input register is full.

3.2 Event descriptor
--------------------

The descriptor carries two points on the line, relative to the slab
centre, so that a line that passes just outside the slab can still be
sent. The host clips the line to the slab widened by the window
half-width R on every side.

==========  =======  ============================================
bits        field    format
==========  =======  ============================================
127:96      ID       event ID, returned with the forward result
95:80       ratio    unsigned, 4 integer and 12 fraction bits
79:72       bin      TOF bin, signed two's complement
71:60       x0       signed, 1/64 voxel
59:48       y0       signed, 1/64 voxel
47:36       z0       signed, 1/64 voxel
35:24       x1       signed, 1/64 voxel
23:12       y1       signed, 1/64 voxel
11:0        z1       signed, 1/64 voxel
==========  =======  ============================================

A coordinate is signed 12-bit (6 integer bits, 6 fraction bits), so it
spans -32 to +32 voxels less one step. The slab occupies x and y in
[-16, 16) and z in [-4, 4) voxels. Voxel (ix, iy, iz), with ix and iy in
0..31 and iz in 0..7, has its centre at ((ix - 16) + 0.5, (iy - 16) +
0.5, (iz - 4) + 0.5) voxels. The ratio is used in back-projection only.

3.3 Forward result
------------------

A forward result carries the event ID in bits 63:32 and the line
integral in bits 31:0. Results leave in completion order. A line of zero
length, or one whose window holds no voxel, returns an integral of 0.

4 Projection arithmetic
=======================

This section defines the result exactly. The reference model and the
RTL must agree bit for bit. All quantities are integers. ``floor`` of a
negative quotient rounds toward minus infinity, and ``|a|`` is the
magnitude.

4.1 Event setup
---------------

Let P0 = (x0, y0, z0) and P1 = (x1, y1, z1) in 1/64 voxel, and D = P1 -
P0. The major axis m is the axis with the largest ``|D|``, with ties
resolved in the order x, y, z. The minor axes (u, v) are (y, z) for m =
x, (x, z) for m = y and (x, y) for m = z. If ``|D_m|`` is 0 the tube is
empty.

The slopes are ::

  S_u = sgn(D_u) * sgn(D_m) * floor(|D_u| * 2^12 / |D_m|)

and the same for v, so ``|S_u|`` is at most 2^12. The sign is that of
D_u / D_m, so that U_i below follows the line when P1 lies below P0
along m. The length of the line
per unit step along m, in units of 2^-12, is ::

  L = floor(sqrt(2^24 + S_u^2 + S_v^2)),

which lies between 4096 and 7094.

4.2 Planes and the lateral window
---------------------------------

Planes are indexed by the voxel index i along m (0..31 for x and y,
0..7 for z). H_m is 16 for x and y and 4 for z. The plane centre is
C6_i = (i - H_m) * 64 + 32 in 1/64 voxel. Plane i is walked only if
min(P0_m, P1_m) <= C6_i <= max(P0_m, P1_m).

The line crosses plane i at the minor coordinate ::

  U_i = P0_u * 2^12 + S_u * (C6_i - P0_m)

in units of 2^-18 voxel, and V_i likewise. Voxel j along u has its centre
at C6_j = (j - H_u) * 64 + 32. Its lateral offset index is ::

  iu = floor(|C6_j * 2^12 - U_i| / 2^15),

in eighths of a voxel, and iv likewise. The voxel is inside the lateral
window if iu < R and iv < R, where R is the configured half-width in
eighths of a voxel (1 to 31, reset value 24, three voxels).

4.3 TOF window
--------------

The TOF bin is a signed distance along the line, measured from the
midpoint of P0 and P1, positive toward P1, in units of the configured
bin width BW (unsigned, 4 integer and 8 fraction bits, voxels per bin).
The TOF table has 32 entries, and the configured scale TS (unsigned, 4
integer and 8 fraction bits) gives table steps per voxel of distance
along the line. Both have reset value 0x100 (1.0). The TOF table index
of plane i is formed as follows. ::

  LT  = floor(L * TS / 2^8)                      (table steps per plane, 2^-12)

  B   = sgn(bin) * floor(|bin| * BW * TS / 2^4)  (table steps, 2^-12)

  T_i = sgn(D_m) * ((C6_i * 2^6) - (P0_m + P1_m) * 2^5) * LT - B * 2^12

  g_i = floor(|T_i| / 2^24)

T_i is in units of 2^-24 table steps. Plane i is inside the TOF window if
g_i < 32. The window is three TOF sigmas about the bin centre when the
host loads the table G and the scale TS accordingly.

4.4 Weight
----------

The kernel table K and the TOF table G hold 32 unsigned 16-bit entries
each (fraction only, 2^-16). A voxel inside both windows of a walked
plane has the weight ::

  w = (((K[iu] * K[iv]) >> 16) * G[g]) >> 16,

an unsigned 16-bit value. Every other voxel has no weight and is not
counted.

4.5 Forward projection
----------------------

With V the 16-bit unsigned image value of a voxel, the line integral is ::

  integral = min(floor(sum(w * V) / 2^8), 2^32 - 1)

over all weighted voxels of the tube. The tile's accumulator is 48 bits
wide, which cannot overflow over a whole slab, and the result saturates
at 2^32 - 1.

4.6 Back-projection
-------------------

Each weighted voxel receives the contribution ::

  c = (w * ratio) >> 12,

which is below 2^20. A bank adds contributions into its 32-bit sums with
saturation at 2^32 - 1, so at least 4096 maximum contributions fit
before saturation. Because every contribution is non-negative, the
saturated result does not depend on the order of the additions. A bank
whose addition saturates sets its sticky overflow flag (register
``OVERFLOW``).

5 Bank mapping and memories
===========================

A word holds the four voxels x = 4w to 4w+3 of one (y, z) row, voxel
4w+j in slot j. With w in 0..7 the word is stored in bank
(w + y + z) mod 8 at row {z[2:0], y[4:0]}. Consecutive words along any
axis fall in consecutive banks.

Bank i holds an image SRAM ``fakeram_256x64`` (slot j in bits 16j+15:16j)
and an accumulator SRAM ``fakeram_256x128`` (slot j in bits 32j+31:32j).
Each stands behind a wrapper (``torp_sram_256x64``,
``torp_sram_256x128``) that adds the BIST and image port multiplexers.
The project's own simulation models of the two macros overwrite the
stored word on a write and drive X on the read data with ``ce_in`` low.

6 Tile
======

6.1 Units
---------

* Event setup finds the major axis, computes S_u and S_v with a serial
  divider and L with a serial square root, and the TOF terms. Setup of
  the next tube overlaps the walk of the current one. The port register
  holds one more descriptor, and words of up to four tubes (four tube
  tags) can be queued or in flight at once.
* The window walker steps along m through the walked planes, and in
  each plane inside the TOF window visits the words that hold a voxel
  inside the lateral window. For y- and z-major tubes the planes are
  visited in the order i, i+4, i+1, i+5 and so on, which spreads
  consecutive words over the banks. When x is the major axis it steps one word
  column (four planes) per visit and forms each slot's offsets and mask
  at its own plane, so every voxel is weighed once. It emits at most one
  word a cycle, with a four-bit mask and each slot's iu, iv and g. Words
  with an empty mask are not emitted. A walked plane outside the TOF
  window emits no word and holds the walker for three cycles, which
  overlap the issue of the words of the last two window planes walked
  before it. In a run of tubes on one tile, each tube after the first
  therefore takes at most 3 cycles per outside plane walked since the
  window of the tube before, less the words of that tube's last two
  window planes, plus 8 cycles (one slot rotation), longer than the same
  tube cut to its window planes.
* Weight lanes (``LANES`` = 4) form w for each slot from K and G. In
  forward projection they form it while the word is read: the issued
  word's slot fields leave the pool with the request into the E0
  request register, the lanes read K(iu), K(iv) and G(g) from that
  register, and the weight reaches the lane's product stage at E5 with
  the returned voxel, five stages later, so the read path keeps its five
  registers. In back-projection they form w and c from the walker's
  slot ahead of the bank pool, and c travels with the request. The
  lane of a masked slot reads 0 for each of K(iu), K(iv) and G(g), so
  its weight is 0 whatever its slot fields hold. ``LANES``
  is 4, one lane per voxel slot. Three lanes could issue at most 0.75 words a
  cycle (24 slots for the cluster, below the goal of 27), and a fifth
  lane would have no voxel, so both are refused by an assertion.
* A pool of 18 entries holds the words waiting for their bank's slot.
  In forward projection an entry holds the word's slot fields (mask and
  each slot's iu, iv and g) and is written at the slot stage, so a word
  holds its credit for one cycle before the pool; in back-projection it
  holds the contribution, written eight stages after the slot stage.
  The entry issued in a cycle is chosen in the cycle before, for the
  bank owned next (one after the bank owned then), from the registered
  pool with one bypass for that cycle's write: the lowest-numbered
  entry of that bank. Entries stay in place, since the word popped in
  that cycle belongs to the bank owned then. Words of one bank may
  leave in any order, since neither the integral nor the sums depend on
  it. Assertions check that every issued word is in the pool and of the
  owned bank, and that the pool is empty whenever the owned bank does
  not advance by one, which happens only at the first edge after a
  stopped clock. The pool size is the smallest that held the forward
  goal with margin in release 1.0 (16 entries gave 27.7 slots a cycle
  in the sustained run, 18 gave 28.5); with the weights formed during
  the read the 18 entries give 29.01 on the sign-off seed (runs/r54).
* The forward path multiplies each returned voxel by its weight, sums
  the four products in a reduction tree and accumulates the tube in a
  48-bit register.
* The back-projection path sends the four contributions of a word as one
  contribution in the tile's granted slot.
* Configuration registers and tables are written through the table port.

6.2 Tile ports
--------------

All tile ports are registered inside the tile and stand on its
spine-facing edge.

====================  =========  =====  ===================================
port                  direction  width  use
====================  =========  =====  ===================================
``clk_core``          in         1      clock, gated at the top
``rst_core_n``        in         1      synchronous reset, active low
``evt_valid``         in         1      descriptor transfer
``evt_ready``         out        1      descriptor register free
``evt_data``          in         128    descriptor
``bank_valid``        out        1      request or contribution
``bank_row``          out        8      row {z, y}
``bank_data``         out        128    four contributions (back mode)
``bank_slot``         in         3      bank owned for the next request
``bank_grant``        in         1      contribution allowed in that slot
``bank_rd_data``      in         64     image word returned
``fwd_valid``         out        1      result transfer
``fwd_ready``         in         1      top result register free
``fwd_data``          out        64     ID and integral
``tbl_we``            in         1      table write
``tbl_addr``          in         8      table address
``tbl_wdata``         in         16     table data
``busy``              out        1      tile holds work
``scan_en``           in         1      scan shift
``scan_in``           in         4      scan chain inputs
``scan_out``          out        4      scan chain outputs
====================  =========  =====  ===================================

6.3 Tile handshakes
-------------------

Because valid and ready are registered on both sides, a tile interface
transfers with a one-cycle valid pulse. The sender may raise valid only
when the ready it last sampled is 1 and it has not sent in the two
cycles before, since ready takes two cycles to reflect a transfer. The
receiver must take every valid pulse, and it drives ready high only when
it has space for one more transfer. This rule holds for ``evt_*`` (top
to tile) and ``fwd_*`` (tile to top).

``busy`` rises no later than the second cycle after the tile takes a
descriptor and stays high while the tile holds a tube, a queued word, a
request in flight or an unsent result. It falls only after the tile's
last result transfer or last contribution. ``evt_ready`` is high when the
tile can take one more descriptor, which it can while walking a tube.

6.4 Bank slots
--------------

The top drives ``bank_slot`` and ``bank_grant`` as registered outputs.
The values that the tile's input register holds in a cycle name the bank
(and grant) for the request that the tile loads into its request
register at the end of that cycle. ``bank_slot`` advances by one, modulo
8, every cycle. In forward mode a request needs no grant. In
back-projection mode the tile sends the head of the named bank's queue
only when ``bank_grant`` is 1. A granted slot may go unused.

In back-projection mode ``bank_data`` carries contribution j of the word
in bits 32j+19:32j. A contribution is below 2^20 (section 4.6), so bits
32j+31:32j+20 are zero, and the banks ignore them.

A read request loaded into the tile's request register at edge E0 is
returned in ``bank_rd_data``, which the tile's input register captures at
edge E4. The returned word enters the lanes at E5.

6.5 Table and configuration addresses
-------------------------------------

The table port writes the following. Other addresses are ignored. A
write to a stopped tile is sampled because the top opens the tile's
clock from the request and holds ``tbl_we``, ``tbl_addr`` and
``tbl_wdata`` for three cycles. A repeated write of one value to one
address is harmless.

=============  ========  ====================================  ========
address        field     meaning                               reset
=============  ========  ====================================  ========
0x00 to 0x1F   K[a]      lateral kernel, unsigned 2^-16        none
0x20 to 0x3F   G[a-32]   TOF table, unsigned 2^-16             none
0x80           MODE      bits 2:0, 2 forward, 3 back           0
0x81           R         bits 4:0, eighths of a voxel          24
0x82           BW        bits 11:0, 4.8 voxels per bin         0x100
0x83           TS        bits 11:0, 4.8 table steps per voxel  0x100
=============  ========  ====================================  ========

7 Top units
===========

7.1 Event input and dispatcher
------------------------------

An accepted descriptor is held in the event input register and passed to
the lowest-numbered tile that is enabled (mask bit set and not disabled
through the 1687 network), shows ``evt_ready`` high and has no descriptor
waiting. The descriptor then waits in the top's register at that tile's
port, with no second copy, until it is sent.

7.2 Tile root clock gates
-------------------------

One clock gate (``torp_clock_gate``) per tile sits at the tile's clock
pin. Its enable flop resets to 1 and is set while the core reset is
asserted and for ``TILE_RESET_HOLD`` cycles after, when a descriptor
waits for the tile, during a table write to the tile and for three
cycles after it, while the tile shows ``busy``, and while the tile's 1687
clock-force bit is set. ``scan_en`` drives the gate's test enable. An
event that reaches the dispatcher at edge E0 sets the enable flop at E1,
and the tile captures the descriptor at the first gated edge E2, so a
tile resumes in two cycles. The resume is counted in ``clk_core`` edges
from E0, at which the event port takes the descriptor, to the gated edge
at which the tile's own port takes it, for a tile whose clock pin has had
no edge for 16 cycles, and it must not exceed four. A tile with its
clock running also captures at E2, so idle adds no cycle to a tube's
result. The testbench sees only the ports, and its figure
``idle_resume_cycles`` is the largest number of cycles that a stopped
clock adds to a tube's result against the clock forced on, over the
eight tiles each enabled alone, which must not exceed 4 - 2 = 2.

The top registers ``busy`` at the tile port, so the tile's busy reaches
the enable flop up to four cycles after the tile takes a descriptor.
The enable therefore also stays set for five cycles after a descriptor
is sent or a table write ends, and the drained state counts those
cycles as busy.

7.3 Slots and crossbar
----------------------

In cycle c, tile t owns bank (t + c) mod 8 for requests and
contributions. The crossbar is a request rotator toward the banks and a
return rotator toward the tiles, so it needs no arbitration. A read
takes five cycles from request to lane input: E0 tile request register,
E1 top tile-port register, rotation and SRAM address setup, E2 SRAM
read, E3 top return register at the tile edge, E4 tile input register,
E5 lane input.

7.4 Bank units and coalescing buffers
-------------------------------------

Each bank unit has a coalescing buffer of four entries ahead of its
accumulator SRAM. An entry holds a row tag and four sums. A contribution
is looked up against all entries, and against the entry allocated in the
previous cycle, in one cycle and merges on a hit. A miss allocates a
free entry. An entry is retired by a read, add and write of the
single-port SRAM over two SRAM cycles. A contribution that hits an entry
in its read cycle merges before the add. One that hits an entry in its
write cycle allocates a new entry, whose read is ordered after the
write. The retire add saturates at 2^32 - 1 and sets the bank's sticky
overflow flag.

Entries are retired oldest first, and a retire starts whenever the SRAM
is free and an entry waits. An entry is therefore retired within eight
cycles of its allocation and holds less than 2^24 in each lane, so a
merge cannot saturate. Under load a bank retires one entry every two
cycles.

A grant is decided five cycles before its contribution is looked up. A
bank grants a slot only when an entry will be free for it at that
lookup after every granted slot still on its way has taken one. Entries
counted as free are the free ones, the one under retirement and the
oldest waiting ones that the SRAM retires before the lookup. A bank
therefore grants at most four slots in any five cycles. The rates that
follow are given in the table below.

=====================================  ======================  =================
traffic at one bank                    contributions a cycle   weights a cycle,
                                                               cluster
=====================================  ======================  =================
every contribution to a new row        0.5                     16
every contribution merges              0.8                     25.6
=====================================  ======================  =================

Grants are fair. A tile refused at its slot is flagged. While a flagged
tile's slot comes within the next two cycles, a tile that is not flagged
is granted only if an entry remains for the flagged one. A tile refused
at two slots running is urgent: no other tile is granted in the four
slots before its next one unless an entry remains for it, so it is
granted at its third slot. No tile waits more than two rotations for a
grant while it has a contribution queued.

7.5 Image port unit
-------------------

In load mode, image beat k (k = 0 to 511) carries the 16 voxels of linear
word indexes 4k to 4k+3, where the word index is x/4 + 8y + 256z, word
4k+n in bits 64n+63:64n. The four words fall in four distinct banks. In
unload mode, beat k (k = 0 to 1023) carries the sums of words 2k and
2k+1 (bits 127:0 and 255:128), which are written back as zero, so the
slab is cleared as it leaves. The beat counter restarts when a ``MODE``
write of 0 to 4 is applied and wraps at the end of the slab.

Both directions run at one beat a cycle while the host holds valid or
ready at 1. ``img_in_ready`` is high in
load mode except while a drain is requested, the accumulators are being
cleared or BIST runs. ``img_out_valid`` is high only in unload mode. The
words of an unload beat are cleared once the beat stands in the output
register, and a beat still there when ``MODE`` is written is dropped,
so the host must take every beat it wants before it changes the mode.

7.6 Forward result arbiter
--------------------------

A round-robin arbiter over the eight tiles' result registers feeds the
east output register.

7.7 Drain rule
--------------

A write of ``MODE``, ``TILE_ENABLE``, ``R_CODE``, ``TOF_BIN_WIDTH``,
``TOF_SCALE`` or a tile table, and a BIST start, are carried out only
once the cluster is drained: the event input register and every tile
port register empty, no tile busy, no contribution in flight, every
coalescing entry retired and the image port idle. From the request on,
``evt_ready`` and ``img_in_ready`` are low. Grants continue while any
tile is busy or any contribution is in flight, so a tile with queued
contributions can finish. Entries are retired at once whenever no tile
is busy. The register access is acknowledged after the change has been
applied. Configuration values are then written to all eight tiles
through the table port. ``STATUS`` bit 0 shows the drained state. In
load and unload modes, where the image port stays open, bit 0 reads 0
unless a drain is pending.
``evt_ready`` is low while no tile is enabled.

7.8 Register block
------------------

The register port uses a four-phase handshake on ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` held.
2. The block raises ``cfg_ack`` with ``cfg_rdata`` valid when the access
   is done.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``.

Accesses to core-domain registers cross by a four-phase request and
acknowledge with held data, each side gated by the other side's
synchronized reset state. Addresses are byte addresses of 32-bit
registers. An unmapped address reads 0 and ignores writes, and is
acknowledged.

The registers are listed below. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 48 12

   * - address
     - name
     - type
     - bits
     - reset
   * - 0x0000
     - ``ID``
     - RO
     - 31:0 0x544F5250
     - constant
   * - 0x0004
     - ``MODE``
     - RW
     - 2:0 0 idle, 1 load, 2 forward, 3 back, 4 unload, drained before
       applied
     - 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 drained, 1 accumulator clear running, 2 BIST running, 3 drain
       pending
     - n/a
   * - 0x000C
     - ``TILE_ENABLE``
     - RW
     - 7:0 one bit per tile
     - 0xFF
   * - 0x0010
     - ``R_CODE``
     - RW
     - 4:0 window half-width, eighths of a voxel
     - 24
   * - 0x0014
     - ``TOF_BIN_WIDTH``
     - RW
     - 11:0 voxels per bin, 4.8
     - 0x100
   * - 0x0018
     - ``TOF_SCALE``
     - RW
     - 11:0 table steps per voxel, 4.8
     - 0x100
   * - 0x0020
     - ``EVENT_COUNT``
     - RO
     - 31:0 events accepted, wraps
     - 0
   * - 0x0024
     - ``RESULT_COUNT``
     - RO
     - 31:0 forward results sent, wraps
     - 0
   * - 0x0028
     - ``BUSY_CYCLES``
     - RO
     - 31:0 cycles with a tile busy, wraps
     - 0
   * - 0x002C
     - ``TILE_STATUS``
     - RO
     - 7:0 busy, 15:8 clock enable, 23:16 disabled through 1687
     - n/a
   * - 0x0030
     - ``OVERFLOW``
     - RW1C
     - 7:0 sticky overflow per bank
     - 0
   * - 0x0034
     - ``BIST_STATUS``
     - RO
     - 0 done, 1 pass, 31:16 fail per macro (16+i image bank i, 24+i
       accumulator bank i)
     - 0
   * - 0x1000+t*0x100
     - ``TABLE``
     - WO
     - write tile t's table port address 7:0
     - n/a
   * - 0x1800
     - ``TABLE_ALL``
     - WO
     - write every tile's table port address 7:0
     - n/a

7.9 Settled corner cases
------------------------

The following rules complete the register block and the drain rule.

* The table windows are addressed per entry. ``cfg_addr[7:0]`` is the
  table address and ``cfg_wdata[15:0]`` the entry. Only addresses 0x00
  to 0x3F (K and G) are passed to the tiles. Writes to other table
  addresses are ignored, because the configuration registers of the
  tiles are written only from ``MODE``, ``R_CODE``, ``TOF_BIN_WIDTH`` and
  ``TOF_SCALE``.
* A write to a read-only register is ignored and acknowledged. The table
  windows read 0. Unused register bits read 0.
* A ``MODE`` write of 5, 6 or 7 is ignored, leaves the beat counter as
  it was, and is acknowledged at once. An
  ``R_CODE`` of 0 is legal and gives empty tubes.
* A write of 1 to an ``OVERFLOW`` bit in the cycle in which that bank
  saturates again leaves the bit set.
* The drain includes the forward results: the top's result registers
  and the east output register must be empty, so the host must take
  every result before a mode change completes.
* In unload mode the image port counts as idle while a beat is on offer
  and not taken. A ``MODE`` write then discards that beat, whose words
  have already been cleared, so the host must take all 1,024 beats of a
  slab before it changes the mode.
* While BIST runs, ``evt_ready`` and ``img_in_ready`` are low, and a
  write that needs a drain waits until the run is done.
* A BIST run starts on a 0 to 1 change of the synchronized start bit.
  The detector's previous value resets to 1, so a start bit that is
  already high when a core reset ends starts no run.
* A tile disabled through the 1687 network still takes a descriptor
  that already waits at its port. If every tile is disabled while a
  descriptor waits in the event input register, that descriptor and any
  drain wait until a tile is enabled again through the 1687 network.
* A core-domain register access is acknowledged once the core reset tree
  is released. It does not wait for the accumulator clear, but a write
  that needs a drain does, since the drained state includes the clear.
* A reset takes effect within six cycles of its clock after the reset
  port falls (two-flop synchronizer and reset tree). Transfers in those
  cycles complete their handshake normally.
* The 1687 network samples its inputs on the rising edge of ``tck``. A
  SIB's shift bit captures its own update bit. Capture, shift and update
  take effect at the rising edge when ``ijtag_sel`` and the enable are 1.
  ``ijtag_so`` is driven from the last shift bit of the path through the
  SIB multiplexers.
* The scan chains are numbered on ``scan_in`` and ``scan_out`` as
  follows: chain c of tile t is bit 4t+c (bits 0 to 31), the top's
  ``clk_core`` chains follow, and the ``clk_cfg`` chain is the last bit.
* The 1687 ports have budgets of 8 ns (40% of the ``tck`` period) in and
  out, and the scan ports 4 ns in shift mode.

7.10 Protocol model check
-------------------------

The slot, grant, contribution and retire protocol and the coalescing
pipeline are checked with two Murphi models under ``protocol/``
(``make model``), at two tiles, one bank, two rows and two to six
entries. One sum per entry stands for four, because the four sums of an
entry share their control and the overflow flag is their OR. The runs
and their state counts are recorded in ``runs/``.

The models settled the following rules, which the bank units follow:

* A drain stops new events and image beats but keeps granting until no
  tile is busy and no contribution is in flight. With grants withheld,
  as first planned, a tile with a queued contribution never finishes and
  the drain never completes (both models show the deadlock).
* The oldest entry is read whenever the SRAM port is free and written in
  the next cycle. The same policy retires every entry during a drain.
* A contribution merges into an entry in its read cycle. In the write
  cycle it allocates a new entry, whose read follows the write. No two
  entries ever hold one row.
* A grant every cycle needs the grant advance plus two entries. With
  misses only, the single-port SRAM limits a bank to one retire in two
  cycles whatever the entry count.

The models leave out eight-tile fairness, unload and BIST use of the
SRAM port, and data beyond two rows and values 0 and 1. The models rank
refused tiles in the order of refusal. The bank units use the windowed
rule of section 7.4 instead, because at eight tiles and four entries a
strict refusal order left four tiles flagged and halved the grant rate.
The windowed rule is held by an assertion in the bank units. Grants are
not visible at the cluster ports, so neither the testbench nor the
models hold it.

8 Test
======

8.1 Scan
--------

Full scan covers every ``clk_core`` and ``clk_cfg`` flop in chains of one
clock domain each. A tile has four chains. The top brings out the tiles'
32 chains and its own on ``scan_in`` and ``scan_out``
(``SCAN_CHAINS`` in ``torp_pkg``). The 1687 network is not scanned.
Clock gates take ``scan_en`` on their test enable. ``test_mode`` holds
the tile root gates open and the reset synchronizer outputs released, so
that shift and capture are controlled from the ports.

8.2 IEEE 1687 network
---------------------

Nine segment-insertion bits (SIB) form the chain from ``ijtag_si`` to
``ijtag_so``: the BIST SIB first, then the SIBs of tiles 0 to 7. A SIB
follows "3D Test: What we think we know about 3D Test Today", section
"The Segment-Insertion-Bit (SIB)": its shift bit takes the scan input,
and when its update bit is 1 its segment is inserted between the shift
bit and the SIB's scan output. Update bits reset to 0, so the chain is
nine bits long after reset.

The BIST segment is an 18-bit data register: bit 0 start (update), bit 1
done (capture), bits 17:2 fail flags (capture, macro order as in
``BIST_STATUS``). Bit 0 is nearest the SIB. A tile segment is three bits:
bit 0 disable (update), bit 1 clock force (update), bit 2 busy (capture).
Control bits cross to the core domain through synchronizers. Done and
busy return to ``tck`` through synchronizers, and the fail flags are
captured only when the synchronized done is 1.

8.3 Memory BIST
---------------

One March C- controller in the core domain runs all sixteen macros in
parallel: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read
0 and write 1 down, read 1 and write 0 down, read 0. "1" is all ones of
the word. A rising start bit requests a run, which is carried out under
the drain rule. A start bit that rises during a run requests one more
run, which follows it. A fail flag is set for each macro that reads a wrong
word. The SRAMs hold zero after a run. The mode is unchanged.

A run takes 2,562 cycles. The banks register each step, so the last
two cycles wait for the compare of the final read, and the fail flags
are complete when the done bit rises. Done falls as soon as the core
sees a rising start bit, so it reads 0 while the new run waits for its
drain and while it runs. The fail flags clear when the run starts, and
they read 0 in ``BIST_STATUS`` and in the 1687 capture while done reads
0. Done and the flags hold until the next start, and a core reset
clears done. The
accumulator clear after a core reset (section 2.1) is the controller's
first element, on the eight accumulator SRAMs alone.

9 Derived sizes and margins
===========================

The figures in this section are derived from the rules above and from
the cluster's targets. None of them has been measured on a netlist or a
layout yet.

9.1 Read path
-------------

A bank read may take at most five cycles from the tile's request to the
voxel at the lane input, SRAM read and tile port registers included. The
path of section 7.3 has one register stage per cycle, as listed below,
so it meets the budget with no cycle to spare.

====  ==================================  ===================================
edge  register                            work before the next edge
====  ==================================  ===================================
E0    tile request register               tile pin, channel
E1    top tile-port register              request rotation, SRAM address setup
E2    SRAM                                SRAM access, return rotation
E3    top return register at tile edge    channel, tile pin
E4    tile input register                 lane feed
E5    lane input                          voxel times weight
====  ==================================  ===================================

The cycles after E1 and after E2 each carry a rotation across the spine
and are the ones that limit its width.

9.2 Tile port budgets
---------------------

Every tile port is registered on both sides, so a port path runs from a
register in one partition to a register in the other across a channel of
at most 12 um. The tile's port budgets follow from the 937 ps period and
30 ps of setup uncertainty:

* Input delay is about 150 ps, the top register's clock-to-q plus the
  channel wire. This leaves the tile about 757 ps from its pin to its
  input register.
* Output delay is about 400 ps, which covers the channel wire, the top
  register's setup and the clock skew between the two levels with
  margin. This leaves the tile at least 500 ps (937 - 30 - 400 = 507 ps)
  from its output register to its pin.

Both budgets count from the mean clock arrival at the tile's port
registers. The 100 ps of skew allowed through the hierarchy is checked
by flat timing of these paths across the boundary.

9.3 IR drop
-----------

Static IR drop is linear in current, so the limit of 3% per rail at 1.25
times peak power is 3 / 1.25 = 2.4% at peak power. The drops of the two
levels add, and the 2.4% is divided between them as listed below (at
0.63 V).

=====  ==============================  =====  =======
level  path                            share  drop
=====  ==============================  =====  =======
tile   M6 pins to cell rails           0.3%   1.9 mV
top    bumps to tile pins              2.1%   13.2 mV
total                                  2.4%   15.1 mV
=====  ==============================  =====  =======

The SRAMs are counted at full access, 8 x 3.0 mW for the image SRAMs and
8 x 5.0 mW for the accumulator SRAMs, 64 mW in all.

9.4 Lane throughput
-------------------

Throughput is counted as voxel weights formed per cycle, one for every
slot of every word that a tile sends. Eight tiles of four lanes give 32
at most. The goals are listed below.

================================  ====  ========================================
figure                            goal  derivation
================================  ====  ========================================
forward, lane slots               27    84% of 32, about 296 cycles for a tube
                                        of 1,000 slots on each of eight tiles
forward, in-window weights        19    70% of 27, for a tube mix whose word
                                        share is at least 70% (74.4% for the
                                        bench's mix, two thirds for y- and
                                        z-major tubes alone)
back-projection, lane slots       14    87.5% of 16
================================  ====  ========================================

Back-projection is bounded by the single-port accumulator SRAMs. A
retire is a read and a write, so without merging each bank takes one
four-slot word every two cycles, which is 8 x 4 / 2 = 16 slots a cycle
for the cluster. Merging in the coalescing buffers can raise the rate
above that.

Two rules of the organization bound the forward rate further. A word
holds four voxels along x, so part of its slots lie outside the tube,
and a tile sends at most one word a cycle, only to the bank it owns in
that cycle (section 7.3).

**Word share.** Words are aligned groups of four voxels along x. A run of
n voxels along x at a random phase spans (n + 3) / 4 words on average, so
each end of a run that falls inside the slab wastes 1.5 slots on average.
Ends on the slab's x faces are aligned and waste none. The lateral
window is w = 6 voxels wide in each minor axis at the reset value of R
(24 eighths), and the TOF window at the reset values of BW and TS
reaches 32 voxels along the line either side of the bin centre, which
covers the whole of every line of the run below. The share of a word's
slots inside both windows then follows from the tube's major axis, with
s_u = ``|S_u|`` / 2^12 and s_v = ``|S_v|`` / 2^12 the line's lateral
steps a plane in voxels.

* A y- or z-major tube has x as a minor axis. Every row of its lateral
  window holds w voxels along x, so the share is w / (w + 3) = 2/3.
* An x-major tube has its words along the line. Over P planes the window
  holds P w^2 voxels. P s_u rows along y enter it and as many leave it,
  for each of its w rows along z, and the same holds along z, and each
  such row starts or ends a run along x inside the slab. The 2 w P (s_u
  + s_v) run ends waste 1.5 slots each, so the share is 1 / (1 + 3 (s_u +
  s_v) / w), or 1 / (1 + (s_u + s_v) / 2) at w = 6.

The sustained forward run of the testbench draws three kinds of line in
turn: x-major lines with s_u up to 0.5 and s_v up to 0.08, y-major lines
with the same spread, and dense lines through the slab centre in any
direction within the x-y plane, whose x-major members have s_u spread
evenly up to 1. The shares that this gives are listed below, against the
shares measured by the lane monitor in run R48 (runs/r48_lane_losses.rst),
in which 70 of the run's 144 tubes are x-major (48 of the x-major kind
and 22 dense) and 74 are y-major, with 1,122 voxels inside both windows
per tube on average.

================================  =======  ========  ==================
tubes                             derived  measured  measured in
================================  =======  ========  ==================
x-major kind, s_u + s_v = 0.29    87.3%    88.6%     x-major batch, R48
dense, x-major, s_u = 0.5         80.0%
x-major of the run (48 and 22)    84.9%    84.7%     sustained run, R48
y-major                           66.7%    67.3%     sustained run, R48
z-major                           66.7%    66.8%     z-major batch, R48
run mix                           74.4%    74.8%     sustained run, R48
================================  =======  ========  ==================

Slopes in the table are means over the kind. The mix weights each axis
by its in-window voxels in R48 (78,436 x-major and 83,094 y-major). The
goal of 19 in-window weights rests on a share of 70%, so a run of y- or
z-major tubes alone would need 28.5 lane slots a cycle to reach it.

**Slot rotation.** A word waits in the tile's pool until the rotation
brings its bank round, between 0 and 7 cycles. The walker emits the words
of a run along v (y- and z-major tubes) or along y (x-major tubes) in
consecutive banks, which the rotation also visits one a cycle, so a run
leaves at one word a cycle once its first word has met its bank. Each
new run starts one bank above the last run's start, so its first word
waits 9 - n cycles after a run of n words, and a tile loses that cycle
unless its pool holds a word for the bank it owns. The pool takes 18
words, counted by credits from the walker's emission, so the words that
stand in the pool are 18 less those on their way to it.

* Release 1.0 formed the forward weights ahead of the pool, and a word
  reached it seven cycles after its emission, so at most eleven words
  (11.5 on average in the model below) stood in the pool while the
  walker ran at one word a cycle.
* Release 1.1 writes the word from the slot stage, one cycle after its
  emission. The entry to issue is chosen a cycle ahead from the
  registered pool and that cycle's write, so a word written in cycle x
  can leave in cycle x + 1, two cycles after its emission. Only the word
  in the slot stage holds a credit outside the pool, and 16.1 words
  stand in it on average.

The rotation therefore keeps a tile below four slots a cycle even with a
walker that never pauses. ``make lane-bound`` (scripts/lane_bound.py)
sends the run's tube kinds through a cycle model of this pool, entry by
entry, with such a walker and both timings, checks that every word
leaves in the cycle that the issue rule gives (``make lane-bound-bad``
shows each of its checks failing on a bad input), and finds the shares
of cycles in which a tile sends listed below. With release 1.0's timing
the same model needs 23 entries to reach release 1.1's figure.

================  ========  ===========  ======================
tubes             sending   lane slots   cycles a tile, 1,000
                            a cycle      slots / voxels
================  ========  ===========  ======================
release 1.0 timing
---------------------------------------------------------------
x-major kind      92.4%     29.6         270.5 / 308.0
y-major kind      92.7%     29.7         269.6 / 403.0
z-major kind      87.2%     27.9         286.8 / 429.1
run mix           93.0%     29.7         268.9 / 360.5
release 1.1 timing
---------------------------------------------------------------
x-major kind      96.0%     30.7         260.5 / 296.6
y-major kind      97.1%     31.1         257.6 / 385.1
z-major kind      90.9%     29.1         275.1 / 411.7
run mix           96.8%     31.0         258.3 / 346.3
================  ========  ===========  ======================

**Cycles for a 1,000-voxel tube.** Two figures are given for each
measured window of a run, which starts at the first event accepted and
ends at the last result returned, C cycles in all:

* cycles per 1,000 lane slots a tile is 8,000 C / S, where S counts the
  slots of every word sent in the window. Its bound is 250, one
  four-slot word a cycle.
* cycles per 1,000 in-window voxels a tile is 8,000 C / W, where W counts
  the voxels inside both windows, one weight each. Its bound is 250
  divided by the word share.

The bounds and the measured figures of the sustained forward run are
listed below. The measured figures come from seed 1 at 0.937 ns, and
from the mean of seeds 1 to 8 where so marked.

=========================================  ==================  ==================
                                           per 1,000 slots     per 1,000 voxels
=========================================  ==================  ==================
four slots a tile a cycle                  250.0               334.4
with the rotation, release 1.0 timing      268.9               360.5
with the rotation, release 1.1 timing      258.3               346.3
measured, release 1.0 (R53)                279.3               373.6
measured, release 1.1 (runs/r54)           275.8               368.9
measured, release 1.1, seeds 1 to 8        272.1               364.0
=========================================  ==================  ==================

The first bound uses the measured share of 74.8% and the second the
model's own share of 74.6%. The requirement's 250 cycles for a typical
1,000-voxel tube is the first bound on lane slots, and no tube kind of
the run reaches it in in-window voxels. R48 accounts for the measured
tile cycles by class.

The losses above the rotation bound were recovered in part by changes to
the tile that were simulated on copies of release 1.0's RTL (R49, means
of seeds 1 to 8, against 28.53 lane slots, 21.32 in-window weights and
375.2 cycles per 1,000 voxels for release 1.0). The preferred change,
forming the forward weights while the word is read rather than before it
enters the pool, which frees pool entries sooner and leaves the
five-cycle read path, the coalescer lookup and the grant rules as they
are, is release 1.1 (section 6.1). The cell counts in the table below
are those of the simulated patches; release 1.1 as built has 34,848
synthesized cells a tile, 177 fewer than release 1.0 (runs/r54).

==========================================  ===========  ==========  =============  ============
change                                      lane slots   in-window   cycles a tile  cells a tile
                                            a cycle      weights     per 1,000
                                                                     voxels
==========================================  ===========  ==========  =============  ============
weights formed during the read              29.40        21.98       364.0          +488
pool of 24 entries                          29.43        22.00       363.7          about +2,000
pool of 32 entries                          29.55        22.09       362.3          about +4,700
walker rows started at the owned bank       29.18        21.80       366.9          +117
weights during the read and bank order      29.54        22.08       362.3          +554
==========================================  ===========  ==========  =============  ============

Release 1.1 measures, over seeds 1 to 8, the same 29.40 lane slots and
21.98 in-window weights a cycle as the simulated change (runs/r54), and
tiles send in 95.3% of their cycles outside the tail, against 92.0% for
release 1.0 and the new rotation bound of 96.8%. Its tail (cycles
without a tube at the batch's ends) grows as the tiles get faster: 5.0%
of tile cycles on the sign-off seed against 2.7% in release 1.0, which
is why that seed gains 0.37 lane slots against 0.87 for the mean. No
change to the tile alone reaches 250 cycles per 1,000 in-window voxels,
since words of four x-aligned voxels bound that figure at 334.4 cycles;
release 1.1's best is 364.0 (mean of seeds 1 to 8), and the rotation
bounds it at 346.3.

9.5 Tile outline
----------------

The tile outline is 1 : 1.2 (width : height) at 58% utilization,
counted as standard cells with taps, clock tree and repair buffers,
without fill or decap, over the core of the routed tile. The plan
expected about 70 x 84 um. The floorplan derives the outline from the
scan netlist: its cell area once every flop is a scan flop, times one
plus the growth that routing adds, over 0.58, at 1 : 1.2, inside a core
margin of 1.08 um, with the width in pairs of sites (0.108 um) and the
height in pairs of rows (0.54 um).

Release 1.0's tile synthesized to 5,046 um2 of cells, 5,573 um2 as a
scan netlist, and routing added 6.2% to that (R27), which gave a die of
94.18 x 113.40 um (10,680 um2). Release 1.1 kept that outline, but its
netlist is smaller (4,984.3 um2, 5,493.5 um2 as a scan netlist with
6,984 flops), and its routed tile held 5,817.4 um2, 5.9% over the scan
netlist and 56.8% of the core (R55), outside the window. Release 1.2
derives the outline again from release 1.1's netlist with the growth of
6%: a core of 91.37 x 110.16 um (10,065 um2) and a die of
93.53 x 112.32 um (10,505 um2), within the goal of at most 10,650 um2.
The routed tile holds 5,850.2 um2 of cells and taps, 6.5% over the scan
netlist and 58.1% of the core (R57).

The goal is a ceiling sized for the window's upper edge. The rule stays
under it for growth up to about 7% (93.96 x 112.86 um, 10,604 um2), and
the largest outline under it in pairs of sites and rows (94.07 x 112.86
um, 10,617 um2) holds, at 59%, routed cells up to about 9.3% above the
scan netlist. Measured growth has been 6.2% (release 1.0), 5.9% (1.1)
and 6.5% (1.2). Beyond 7%, the growth setting is lowered or the
rounding chosen by hand, so that utilization lands in the window under
the ceiling.

The tile's 438 signal pins stand on the spine-facing edge on M5, in the
fixed order, at the widest pitch on the 0.048 um track that the edge
less 1 um at each end holds: 0.192 um on the 93.53 um edge, as on the
94.18 um edge before, so only their absolute positions move. The tile's
grid keeps eight M5 strap pairs a lane column and M6 straps at
4.352 um; the number of straps follows the width.

The cluster's outline follows from the tile. Two rows of four tiles
stand on either side of the spine. The tile pitch is rounded up to
0.432 um (a whole number of sites and M5 tracks), 103.68 um, which
leaves 10.15 um channels between tiles, and 10 um channels part each
tile row from the spine's logic bands, within the 12 um allowed. The
die is 409.10 x 409.32 um (167,454 um2, within the goal of at most
169,500 um2); the spine is 160.36 um high, with logic bands of 38.18 um.
The cluster's goal holds the tile pitch to about 104.7 um on a square
die, so the channels between tiles are at most about 11 um, tighter than
the 12 um allowed. The bump array keeps its 50 um pitch and the VDD and
VSS checkerboard, eight by eight, centred on the die. The table lists
the outline of each level.

=======  ====================  ==============  ==================
level    die                   die area        goal
=======  ====================  ==============  ==================
tile     93.53 x 112.32 um     10,505 um2      at most 10,650 um2
cluster  409.10 x 409.32 um    167,454 um2     at most 169,500 um2
=======  ====================  ==============  ==================

Release 1.0 and 1.1 had a tile of 94.18 x 113.40 um (10,680 um2) and a
cluster of 412.13 x 412.56 um (170,027 um2), with 10.37 um channels.

9.6 Cell counts
---------------

The requirements estimated the tile at about 26,000 cells and the top's
own logic at about 17,000, which makes about 225,000 placed cells for
the cluster (8 x 26,000 + 17,000). Finding R7 of the design review raised
the top's estimate to 34,000 before design began, because its storage
alone was about 8,200 flops. Unlike the figures above, the counts below
were measured. Synthesized counts are the standard cells of the
synthesis netlist, and placed counts are the standard cells of the
routed layout without fill, decap and taps. Tiles and SRAMs are not
counted at the top.

The counts below are those of release 1.2's final layouts, R57 (tile)
and R58 (cluster), with release 1.1's (R55, R56) beside them.
Synthesized counts are sign-off's (synth_cells in runs/signoff.csv);
placed counts are ``make cell-growth``'s, which leaves out the 24 tiles
and SRAMs at the top (release 1.1's top counted them, 63,259, or 63,235
without them).

===========  ===============  ===========  =======  ===========  =======
unit         planned          release 1.2             release 1.1
-----------  ---------------  --------------------  --------------------
..                            synthesized  placed   synthesized  placed
===========  ===============  ===========  =======  ===========  =======
tile         26,000           34,848       38,223   34,848       37,722
8 tiles      208,000          278,784      305,784  278,784      301,776
top's own    17,000 (34,000)  46,332       65,404   46,329       63,235
cluster      225,000          325,116      371,188  325,113      365,011
===========  ===============  ===========  =======  ===========  =======

The cluster therefore holds about 371,000 placed cells, 1.65 times the
planned 225,000. The RTL is release 1.1's; the top's three more
synthesized cells come from synthesis timed against the new tile's
views. The differences have the causes listed below, with release
1.2's counts (scripts/count_cells.py and ``make cell-growth`` on R57
and R58). Earlier layouts held 395,069 placed cells (R27, R32),
371,158 (release 1.0) and 365,035 (release 1.1, macros counted).

=========  ===========  ==============================================
unit       step         cause
=========  ===========  ==============================================
tile       synthesis    Logic and flops come to 26,144 cells, as
                        planned. The estimate left out 8,704 buffers
                        and inverters, most of them one inverter behind
                        each of the 6,984 flops, since the flop cells in
                        use have an inverted output only. Release 1.1
                        has 237 flops fewer than release 1.0, since the
                        forward weights no longer wait five cycles for
                        the returned word.
tile       layout       The flow added 1,602 setup repair buffers, 344
                        repair cells of logic, 1,110 hold buffers, 436
                        port buffers, 208 clock buffers, 272 fanout
                        buffers and 7 slew and load buffers, and removed
                        604 of the synthesized cells (3,375 cells net).
                        Release 1.1's tile in release 1.0's outline held
                        668 hold buffers; in the smaller outline the
                        repair after detailed routing added 410 of the
                        1,110.
top        synthesis    The top has 11,359 flops against the 8,200 of
                        the review. The eight coalescing buffers take
                        20,840 cells (5,912 flops), the rest of the bank
                        units and the SRAM wrappers 6,590, the request
                        and return rotators 5,086 and the dispatcher
                        3,743. Registering the spine inputs at each bank
                        (R25) added about 6,600 cells.
top        layout       The placed top holds 10,855 setup repair
                        buffers, 939 repair cells of logic, 4,838 hold
                        buffers, 1,302 clock buffers, 574 port buffers,
                        528 fanout buffers, 458 wire length buffers and
                        285 slew and load buffers, and the flow removed
                        707 of the synthesized cells (19,072 cells net,
                        counted by ``make cell-growth`` from the
                        synthesis netlist's 46,332 standard cells;
                        runs/r57 gives the areas). Release 1.1's top
                        held 2,933 hold buffers: the hold repair at
                        global routing met 320 failing endpoints against
                        94 and added 3,273 buffers against 1,317, most
                        of them on the banks' paths between the
                        coalescers and the SRAMs.
                        R32's top held 17,604 slew and load buffers
                        from a repair after global route with a 20%
                        slew and 10% load margin; the repair without
                        crosstalk sharpening over the tiles and SRAMs
                        (R37) and the tree and regions of R38 and R39
                        took the top to its present count.
=========  ===========  ==============================================

No unit was cut or added to reach a count, and the design's function
and goals are those of the sections above.

9.7 Release 1.3 targets
-----------------------

Release 1.3 stops the top's clocks where no work is (section 2.4) and
wins back the setup margin that release 1.2's hold repair took. Only the
top's RTL, layout scripts and checks change; the tile, both outlines,
the bumps, the ports and the memories are release 1.2's. The targets
below are measured on the final layouts by the project's scripts
(``make power-breakdown``, ``make cell-growth``, check-flat-timing) and
by sign-off, and ``make check-power-targets`` holds the first six.

=============================================  ==================  ==================================
figure                                         target              reason
=============================================  ==================  ==================================
top's standard cells at idle (TT)              at most 4.7 mW      half of release 1.2's 9.33 mW: the
                                                                   free-running units, the tree above
                                                                   the gates and leakage remain
SRAMs by Liberty at idle                       at most 5 mW        release 1.2: 48.0 mW, 45.9 mW of
                                                                   it on free-running clock pins
SRAMs by Liberty, back-projection window       at most 28 mW       the eight image macros are never
                                                                   accessed there (about 23 mW)
SRAMs by Liberty, forward window               stated beside them  each macro follows its accesses
top's standard cells at peak (TT)              at most 21.82 mW    no higher than release 1.2
top's own placed cell area                     at most 9,467 um2   no higher than release 1.2
top's hold buffers (``make cell-growth``)      at most 2,933       release 1.1's count
cluster power at peak (sign-off)               at most 259.3 mW    no higher than release 1.2
cluster setup slack (sign-off)                 at least +40 ps     margin for the tile's variation
flat setup slack (check-flat-timing)           at least +20 ps     margin through the hierarchy
hold slack, both modes                         at least +5 ps      as above
=============================================  ==================  ==================================

Every other goal of this section and of the locked limits holds as in
release 1.2, and the die areas of both levels equal release 1.2's.

Gating changes no cycle of the back-projection runs or of a resume: the
bench's back-projection weights, idle resume and cycles added after idle
equal release 1.2's. In forward projection the image load of the
sustained run starts at idle, so its first beat is taken at V2 instead
of V0 (section 2.4), and the rest of the run moves against the slot
rotation with it: the bench's forward figures are 29.89 lane slots and
22.34 in-window weights a cycle and 358.0 cycles per 1,000 in-window
voxels, against release 1.2's 29.01, 21.69 and 368.9, and a copy whose
wake is held at 1 gives release 1.2's exactly (runs/r61 section 3).

10 Release 1.4: coalescing statistics
=====================================

Release 1.4 adds two statistics counters of the coalescing buffers and
a clearing register to the register block, so that host software can
see how often contributions merge and how many read, add and write
cycles reach the accumulator SRAMs, and can clear the statistics
without a core reset. The top is laid out again with the change, and
the tile, both outlines, the bumps, the ports and the memories are
release 1.3's. Release 1.4 also holds the core reset's root two cycles
longer (integration section 5), keeps a read's word through a core
reset (interface section 10) and clears BIST done at a start (section
8.3). Every other cycle at the ports is release 1.3's.

10.1 Registers
--------------

The three registers below join the map of section 7.8. Addresses 0x0038
and 0x0040 stay unmapped and read 0.

==========  ===================  ====  =====  =============================================
address     name                 type  reset  bits
==========  ===================  ====  =====  =============================================
0x0100      ``MERGE_COUNT``      RO    0      31:0 contributions that allocated no entry
0x0104      ``WRITEBACK_COUNT``  RO    0      31:0 words written by coalescer retires
0x0108      ``STATS_CLEAR``      WO    n/a    0 clears the five counters, reads 0
==========  ===================  ====  =====  =============================================

``MERGE_COUNT`` counts, over the eight banks, every back-projection
contribution that hits an open entry, including one folded into the
entry under its read cycle (section 7.4). ``WRITEBACK_COUNT`` counts,
over the eight banks, every write cycle of a retire. Unload reads, the
zero writes of unload and of the accumulator clear, and BIST do not
count. Both count modulo 2^32 and wrap without a flag.

A write to ``STATS_CLEAR`` with bit 0 set zeroes ``EVENT_COUNT``,
``RESULT_COUNT``, ``BUSY_CYCLES``, ``MERGE_COUNT`` and
``WRITEBACK_COUNT`` at one ``clk_core`` edge, the clearing edge Z, and
is acknowledged after it. The write is not drain-ruled, so it takes
effect under traffic. It is held as a pending core-domain access, which
keeps the spine clock running (section 2.4), and Z is the first edge
after the access is decoded at which the spine clock runs too, so the
counters on both clocks take it together. A write with bit 0 at 0 is
acknowledged and changes nothing. Other bits are ignored. A read of
any counter returns all 32 bits as they stand after one ``clk_core``
edge.

10.2 Clearing edge
------------------

Each counter adds its increments a fixed number of edges after their
cause, and an increment that would be added at Z is lost to the clear.
The table gives, for each counter, the first cause that is counted
after a clear at Z.

===================  ===========================================  =====
counter              cause and its edge                           first
                                                                  counted
===================  ===========================================  =====
``EVENT_COUNT``      descriptor accepted at edge A                A = Z
``RESULT_COUNT``     result taken at edge S                       S = Z
``BUSY_CYCLES``      cycle with a tile busy, ending at edge B     B = Z
``MERGE_COUNT``      merge loaded into its entry at edge L        L = Z - 1
``WRITEBACK_COUNT``  retire write at edge W                       W = Z - 1
===================  ===========================================  =====

The first three register their increment at the cause's edge and add
it one edge later. The statistics bits are registered at the cause's
edge beside each coalescer, summed one edge later and added one edge
after that, so their delay is two edges.

10.3 Statistics path
--------------------

Each bank unit registers its merge bit (a contribution in the lookup
cycle that hits an entry) and its writeback bit (the coalescer in its
write cycle) on the spine clock, from the coalescer's own hit and retire
state. The sixteen bits are summed into two 4-bit counts in a registered
stage at the spine's middle, between banks 3 and 4. The two counts are
added into the counters beside the register block at the west end, next
to the three existing counters, so each leg crosses about half the spine
in one cycle, and the 64 counter bits and the clear stay local to the
register block.

The new counters are on the spine clock, behind one load gate each. A
load gate's enable is its count being nonzero, the clear, or the core
reset tree being asserted, so that the synchronous reset takes effect as
at the tile root gates (section 7.2). The clear reaches the existing
counters through one gate a bit ahead of their next-state logic. The new
counters and pipeline registers are scan flops reset by the core reset.

From a retire's write edge W to the counter's edge W + 2 the path takes
three spine edges (W, W + 1 and W + 2). The coalescer is not idle in the
cycle that ends at W, so the spine gate's enable is set in each of the
four cycles after it (section 2.4) and the spine runs to at least edge
W + 4. No statistics bit is therefore in flight when the spine clock
stops, and an RTL assertion holds it on every run.

10.4 Identities
---------------

Every contribution either allocates an entry, which is written back
exactly once, or counts in ``MERGE_COUNT``. A word contribution is one
word that holds at least one voxel inside both windows of its plane
(section 4), a weight of 0 included. The following hold.

* From a core reset, or from a clear made while the cluster is
  drained, to the next drain, ``MERGE_COUNT`` plus ``WRITEBACK_COUNT``
  equals the word contributions that the banks took.
* After a clear under traffic the sum lies between the contributions
  taken after the clear and those plus the entries open at the clear
  (at most 32) plus the increments that the clearing edge admits
  (section 10.2).
* When neither a clear nor a reset falls between the unload, clear or
  BIST that last left the slab zero and an unload, ``WRITEBACK_COUNT``
  is at least the number of words that the unload returns nonzero.

The reference model gives the word contributions of each
back-projection event as the tile sends them, so the first identity is
checked exactly on the sustained back-projection run.

10.5 Release 1.4 targets
------------------------

The targets below are measured on release 1.4's layout by the project's
scripts and by sign-off.

=============================================  ==================================
figure                                         target
=============================================  ==================================
cluster setup slack, both modes (sign-off)     at least +40 ps
cluster hold slack, both modes (sign-off)      at least +5 ps
flat setup slack                               at least +20 ps
flat hold slack                                at least +5 ps
flat skew                                      release 1.3's plus at most 10 ps
top's standard cells at idle (TT)              at most 4.7 mW
top's standard cells at peak (TT)              within 0.5 mW of release 1.3's
clock gate enables                             at least 40 ps
bench throughput and resume figures            release 1.3's exactly
mutants caught / coverage (RTL)                26 of 30, 14 of 20 / 90%
=============================================  ==================================

Every locked limit and every own check of release 1.3 holds on release
1.4's layout as well.
