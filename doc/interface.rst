.. ----------------------------------------------------------------------
.. interface.rst    Ports and registers of the projector cluster
.. ----------------------------------------------------------------------

===================================================
Projector Cluster Interface ``torp_cluster``
===================================================

1 Design
========

The cluster takes time-of-flight PET events as 128-bit descriptors and
projects each one through a 32 x 32 x 8 voxel slab held in its own
SRAMs. In forward mode it returns a line integral for every event. In
back mode it adds each event's weighted ratio into 32-bit accumulators.
The host loads the image and unloads the accumulators over a 256-bit
stream, and sets the mode and the tables through a register port on its
own clock. The arithmetic behind every result is defined in the
*Tube-of-Response Projector Cluster* specification, section 4. This
document gives what is seen at the ports and registers.

2 Ports
=======

The top ports are listed below by interface.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``evt_valid``
     - in
     - 1
     - ``clk_core``
     - descriptor offered
   * - ``evt_ready``
     - out
     - 1
     - ``clk_core``
     - descriptor can be taken
   * - ``evt_data``
     - in
     - 128
     - ``clk_core``
     - descriptor (section 3)
   * - ``fwd_valid``
     - out
     - 1
     - ``clk_core``
     - forward result offered
   * - ``fwd_ready``
     - in
     - 1
     - ``clk_core``
     - host takes the result
   * - ``fwd_data``
     - out
     - 64
     - ``clk_core``
     - event ID and line integral (section 4)
   * - ``img_in_valid``
     - in
     - 1
     - ``clk_core``
     - image beat offered
   * - ``img_in_ready``
     - out
     - 1
     - ``clk_core``
     - image beat can be taken
   * - ``img_in_data``
     - in
     - 256
     - ``clk_core``
     - sixteen 16-bit voxels (section 5)
   * - ``img_out_valid``
     - out
     - 1
     - ``clk_core``
     - accumulator beat offered
   * - ``img_out_ready``
     - in
     - 1
     - ``clk_core``
     - host takes the beat
   * - ``img_out_data``
     - out
     - 256
     - ``clk_core``
     - eight 32-bit sums (section 5)
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is 1
   * - ``ijtag_sel``
     - in
     - 1
     - ``tck``
     - network selected
   * - ``ijtag_ce``
     - in
     - 1
     - ``tck``
     - capture enable
   * - ``ijtag_se``
     - in
     - 1
     - ``tck``
     - shift enable
   * - ``ijtag_ue``
     - in
     - 1
     - ``tck``
     - update enable
   * - ``ijtag_si``
     - in
     - 1
     - ``tck``
     - scan data in
   * - ``ijtag_so``
     - out
     - 1
     - ``tck``
     - scan data out
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - root gates open, reset synchronizers released
   * - ``scan_in``
     - in
     - 39
     - shift
     - chain inputs (``SCAN_CHAINS`` in ``torp_pkg``)
   * - ``scan_out``
     - out
     - 39
     - shift
     - chain outputs
   * - ``clk_core``
     - in
     - 1
     - 0.937 ns
     - core clock, 10 ns in scan shift
   * - ``clk_cfg``
     - in
     - 1
     - 4 ns
     - register port clock, 10 ns in scan shift
   * - ``tck``
     - in
     - 1
     - 20 ns
     - 1687 network clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``ijtag_reset_n``
     - in
     - 1
     - async
     - 1687 network reset, active low

The three clocks are unrelated. ``clk_cfg`` and ``tck`` may run at their
rated periods or slower, at any phase to ``clk_core``. A valid/ready port transfers one word at
a rising ``clk_core`` edge at which valid and ready are both 1. A sender
that has raised valid holds it, and its data, until that transfer. Every
port is registered inside the cluster, so no output of the cluster
depends on an input in the same cycle. The cluster's ready outputs do
not wait for valid, except ``img_in_ready`` at idle (section 13).

3 Event input
=============

3.1 Descriptor
--------------

The descriptor on ``evt_data`` is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - bits
     - field
     - format
   * - 127:96
     - ID
     - event ID, returned unchanged with the forward result
   * - 95:80
     - ratio
     - unsigned, 4 integer and 12 fraction bits, used in back mode only
   * - 79:72
     - bin
     - TOF bin, signed two's complement
   * - 71:60
     - x0
     - signed, 1/64 voxel
   * - 59:48
     - y0
     - signed, 1/64 voxel
   * - 47:36
     - z0
     - signed, 1/64 voxel
   * - 35:24
     - x1
     - signed, 1/64 voxel
   * - 23:12
     - y1
     - signed, 1/64 voxel
   * - 11:0
     - z1
     - signed, 1/64 voxel

The two points P0 and P1 lie on the line of response and are given
relative to the slab centre. A coordinate has 6 integer and 6 fraction
bits and spans -32 to +32 voxels less one step. The slab occupies x and
y in [-16, 16) and z in [-4, 4) voxels, and voxel (ix, iy, iz) has its
centre at (ix - 15.5, iy - 15.5, iz - 3.5).

The host clips the line to the slab widened on every side by the window
half-width R (``R_CODE``, eighths of a voxel) and sends the clipped ends.
Every slab plane along the major axis that lies between the two points
is walked, so a line that passes just outside the slab still reaches the
border voxels within R of it.

The bin is a signed distance along the line in units of
``TOF_BIN_WIDTH``. It is measured from the midpoint of P0 and P1 and is
positive toward P1. Because the origin is the midpoint of the points as
sent, the host converts the measured time difference to a bin after
clipping.

3.2 Acceptance
--------------

``evt_ready`` can be 1 only in forward mode (``MODE`` = 2) and back mode
(``MODE`` = 3). It is 0 in those modes too while any of the following
holds:

* the core is in reset, or the accumulator clear after a reset is
  running (section 10)
* a drain is pending (section 6.4)
* no tile is enabled, where a tile is enabled when its ``TILE_ENABLE``
  bit is 1 and its 1687 disable bit is 0
* the event input register is full

Each accepted descriptor increments ``EVENT_COUNT`` and goes to the
lowest-numbered enabled tile that can take it. ``TILE_STATUS`` shows
which tiles are busy.

4 Forward results
=================

A forward result carries the event ID in ``fwd_data[63:32]`` and the
line integral in ``fwd_data[31:0]``. The integral is unsigned and
saturates at 2^32 - 1. Every event accepted in forward mode returns
exactly one result. A line of zero length, or one whose window holds no
voxel, returns an integral of 0. Events accepted in back mode return no
result.

Results leave in completion order, and the results of tiles that finish
together are served round robin. The host matches results to events by
ID. Each transfer increments ``RESULT_COUNT``.

A tile stays busy until its result has left it, so the host must keep
taking results while a drain is pending (section 6.4). Otherwise the
drain, and the register write behind it, wait.

5 Image port
============

5.1 Loading the image
---------------------

In load mode (``MODE`` = 1) the host sends 512 beats on ``img_in``. Beat
k (0 to 511) carries the four words 4k to 4k+3, where the word index of
voxel (ix, iy, iz) is ix/4 + 8 iy + 256 iz. Word 4k+n occupies bits
64n+63:64n, and voxel 4w+j of word w occupies bits 16j+15:16j of the
word. Voxel (ix, iy, iz) is therefore found in beat
ix/16 + 2 iy + 64 iz at bits 16 (ix mod 16) + 15 : 16 (ix mod 16), with
integer division. Values are unsigned 16-bit.

``img_in_ready`` can be 1 only in load mode. It is 0 while the core is in
reset or clearing, and from the request of a drain-ruled write on.

5.2 Unloading the accumulators
------------------------------

In unload mode (``MODE`` = 4) the cluster offers 1024 beats on
``img_out``. Beat k (0 to 1023) carries the sums of words 2k (bits 127:0)
and 2k+1 (bits 255:128), and slot j of a word occupies bits 32j+31:32j
of its half. The sum of voxel (ix, iy, iz) is therefore found in beat
ix/8 + 4 iy + 128 iz at bits 32 (ix mod 8) + 31 : 32 (ix mod 8). Every
word is written back as zero as it is read, so the slab is clear after a
full unload. After a cycle with ``img_out_ready`` at 0, up to two cycles
can pass without a beat on offer before one beat a cycle resumes.

``img_out_valid`` can be 1 only in unload mode. It is 0 while the core is
in reset or clearing.

5.3 Beat counter
----------------

The beat counter restarts at 0 whenever a ``MODE`` write of 0 to 4 is
applied, also with the value already set, and wraps after the last beat
of the slab. A 513th load beat writes the first four words
again, and a 1025th unload beat reads the first two words, which by then
hold zero.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` valid, and holds them while ``cfg_req`` is 1.
2. The cluster raises ``cfg_ack`` when the access is done, with
   ``cfg_rdata`` valid for a read.
3. The host drops ``cfg_req``.
4. The cluster drops ``cfg_ack``. The host may then start the next
   access.

Accesses are strictly serial. Addresses are byte addresses of 32-bit
registers. An unmapped address reads 0, ignores a write and is
acknowledged. Outside the table windows, an address that is not a
multiple of 4 is unmapped.

6.2 Register map
----------------

The registers are listed below. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 10 50

   * - address
     - name
     - type
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x544F5250
     - 31:0 constant
   * - 0x0004
     - ``MODE``
     - RW
     - 0
     - 2:0 mode, drain-ruled
   * - 0x0008
     - ``STATUS``
     - RO
     - n/a
     - 0 drained, 1 accumulator clear running, 2 BIST running,
       3 drain pending. In load and unload modes, where the image port
       stays open, bit 0 reads 0 unless a drain is pending. Bit 3 falls
       up to four cycles after the drain completes.
   * - 0x000C
     - ``TILE_ENABLE``
     - RW
     - 0xFF
     - 7:0 one bit per tile, drain-ruled
   * - 0x0010
     - ``R_CODE``
     - RW
     - 24
     - 4:0 window half-width R, eighths of a voxel, drain-ruled
   * - 0x0014
     - ``TOF_BIN_WIDTH``
     - RW
     - 0x100
     - 11:0 voxels per bin, 4 integer and 8 fraction bits, drain-ruled
   * - 0x0018
     - ``TOF_SCALE``
     - RW
     - 0x100
     - 11:0 TOF table steps per voxel, 4 integer and 8 fraction bits,
       drain-ruled
   * - 0x0020
     - ``EVENT_COUNT``
     - RO
     - 0
     - 31:0 descriptors accepted
   * - 0x0024
     - ``RESULT_COUNT``
     - RO
     - 0
     - 31:0 forward results sent
   * - 0x0028
     - ``BUSY_CYCLES``
     - RO
     - 0
     - 31:0 ``clk_core`` cycles with at least one tile busy
   * - 0x002C
     - ``TILE_STATUS``
     - RO
     - n/a
     - 7:0 busy, 15:8 root clock enable, 23:16 disabled through 1687
   * - 0x0030
     - ``OVERFLOW``
     - RW1C
     - 0
     - 7:0 sticky saturation flag per bank
   * - 0x0034
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 done, 1 pass (done with no fail flag), 16+i fail of image
       SRAM i, 24+i fail of accumulator SRAM i
   * - 0x0100
     - ``MERGE_COUNT``
     - RO
     - 0
     - 31:0 back-projection contributions that merged into an open
       entry, release 1.4
   * - 0x0104
     - ``WRITEBACK_COUNT``
     - RO
     - 0
     - 31:0 accumulator words written by coalescer retires, release 1.4
   * - 0x0108
     - ``STATS_CLEAR``
     - WO
     - n/a
     - 0 write 1 to zero the five counters, reads 0, release 1.4
   * - 0x1000 + 0x100 t
     - ``TABLE``
     - WO
     - n/a
     - table write to tile t, drain-ruled
   * - 0x1800
     - ``TABLE_ALL``
     - WO
     - n/a
     - table write to all eight tiles, drain-ruled

The mode codes are 0 idle, 1 load, 2 forward, 3 back and 4 unload. The
counters count modulo 2^32 and wrap to 0 without a flag. They clear on
a core reset and, from release 1.4, on a write of 1 to bit 0 of
``STATS_CLEAR``, which zeroes all five at one ``clk_core`` edge under
traffic too. The specification, section 10, gives which increments
count against the clearing edge. A bank sets its ``OVERFLOW`` bit when a merge
or retire addition saturates at 2^32 - 1. Writing 1 to a bit clears it.
When the clearing write and a new saturation of that bank fall in the
same ``clk_core`` cycle, the bit stays set.

6.3 Table window
----------------

``TABLE`` and ``TABLE_ALL`` each span 256 addresses, one per table entry.
The low byte ``cfg_addr[7:0]`` is the tile's table address and
``cfg_wdata[15:0]`` the value. The table addresses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - table address
     - entry
     - content
   * - 0x00 to 0x1F
     - K[a]
     - lateral kernel, unsigned, 2^-16, no reset
   * - 0x20 to 0x3F
     - G[a - 32]
     - TOF table, unsigned, 2^-16, no reset
   * - 0x80 to 0x83
     - configuration
     - the tile's copies of mode, R, bin width and TOF scale
   * - others
     - none
     - write ignored

K and G keep their contents through a core reset and are unknown after
power-up, so the host loads them before the first event. The
configuration copies are written to all eight tiles by the register
block whenever ``MODE``, ``R_CODE``, ``TOF_BIN_WIDTH`` or ``TOF_SCALE`` is
applied. A write reaches a tile whose clock is stopped, because the top
opens that tile's clock from the request and holds the write for three
cycles.

6.4 Drain-ruled writes
----------------------

A write of ``MODE``, ``TILE_ENABLE``, ``R_CODE``, ``TOF_BIN_WIDTH``,
``TOF_SCALE``, ``TABLE`` or ``TABLE_ALL``, and a BIST start through the
1687 network, are carried out only once the cluster is drained. Drained
means that the event input register and every tile port register are
empty, no tile is busy, no contribution is in flight, every coalescing
entry is retired and the image port is idle.

From the request on, ``evt_ready`` and ``img_in_ready`` are 0 and
``STATUS`` bit 3 is 1. Grants to the tiles continue while any tile is
busy or a contribution is in flight, so queued contributions can finish.
Coalescing entries are retired as soon as no tile is busy. The write is
then applied, any configuration copy it changes is written to all eight
tiles, and only then is ``cfg_ack`` raised. The register port stays
occupied for the whole drain. A write of a value that is already set
drains in the same way. A write that is ignored (``MODE`` 5 to 7, a
table address outside 0x00 to 0x3F) is acknowledged at once, without a
drain.

7 Host programming sequence
===========================

A typical run after power-up takes these steps:

1. Assert ``rst_core_n``, ``rst_cfg_n`` and ``ijtag_reset_n`` with the
   clocks running, then release them.
2. Read ``STATUS`` until bit 1 (accumulator clear running) is 0. The read
   is acknowledged only once the core is out of reset.
3. Write the 32 entries of K and the 32 entries of G through
   ``TABLE_ALL`` (0x1800 to 0x183F).
4. Write ``R_CODE``, ``TOF_BIN_WIDTH`` and ``TOF_SCALE`` where they
   differ from their reset values.
5. Write ``MODE`` = 1 and send the 512 image beats.
6. Write ``MODE`` = 2 for forward or 3 for back-projection.
7. Send the events. In forward mode, take one result per event.
8. Write ``MODE`` = 4. The write is acknowledged once every contribution
   is in the accumulators.
9. Take the 1024 accumulator beats. The slab is then clear for the next
   back-projection.
10. Read and clear ``OVERFLOW``, then write ``MODE`` = 0 or the next mode.

8 Test access
=============

8.1 IEEE 1687 network
---------------------

Inputs are sampled at the rising edge of ``tck``. A capture takes one
cycle with ``ijtag_sel`` and ``ijtag_ce`` at 1, a shift one cycle per bit
with ``ijtag_sel`` and ``ijtag_se`` at 1, and an update one cycle with
``ijtag_sel`` and ``ijtag_ue`` at 1. Data moves from ``ijtag_si`` toward
``ijtag_so``, so the first bit shifted in ends at the ``ijtag_so`` end
of the path.

The network leaves reset at the second rising ``tck`` edge after
``ijtag_reset_n`` rises, and accesses start after that edge. After the
reset the path is nine segment-insertion bits (SIB) long. From ``ijtag_si`` it runs through the BIST SIB and then the SIBs of
tiles 0 to 7. A SIB is opened by shifting 1 into its bit and updating.
An open SIB inserts its segment between its own bit and the next SIB,
with segment bit 0 nearest the SIB. Shifting 0 into the bit and updating
closes it again. The segments are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - segment
     - length
     - bit
     - use
   * - BIST
     - 18
     - 0
     - start (update), a rising bit requests a run
   * -
     -
     - 1
     - done (capture)
   * -
     -
     - 17:2
     - fail flags (capture), bit 2+i image SRAM i, bit 10+i accumulator
       SRAM i
   * - tile t
     - 3
     - 0
     - disable (update), removes the tile from dispatch
   * -
     -
     - 1
     - clock force (update), holds the tile's root gate open
   * -
     -
     - 2
     - busy (capture)

Done and busy are synchronized into ``tck``, and the fail flags are
captured only when the synchronized done is 1. From the update that
raises the start bit until the new run has ended, done is captured as
0, also while the run waits for its drain, and the fail flags as 0. A
BIST run then takes these steps:

1. Open the BIST SIB: shift the nine bits 0, 0, 0, 0, 0, 0, 0, 0, 1 (tile
   7 first) and update. The path is now 27 bits long.
2. Start: shift eight 0 for the tile SIBs, seventeen 0 for segment bits
   17 to 1, then 1 for segment bit 0 and 1 for the BIST SIB, and update.
   The run waits for a drain (section 6.4) and leaves the mode unchanged.
3. Poll: capture and shift 27 bits, shifting in the same values as in
   step 2. The 25th bit out is done. Once it is 1, bits 9 to 24 out are
   the fail flags of segment bits 17 down to 2.
4. Shift 0 into segment bit 0 and update before the next run.

The shift cell of an update bit captures that update bit. A start bit
that rises during a run requests one more run, which follows it. Note
that every SRAM holds zero after a run, so the image is loaded again
before forward projection.

8.2 Scan
--------

Scan uses ``scan_en``, ``test_mode`` and 39 chains on ``scan_in`` and
``scan_out``: four per tile, six for the top's ``clk_core`` flops and one
for its ``clk_cfg`` flops. With ``test_mode`` at 1 the tile root gates are
open and the reset synchronizers are released, so shift and capture are
controlled from the ports. The 1687 network is not scanned.

9 Timing
========

Port budgets count from the mean clock arrival at the cluster's port
registers, so the clock tree insertion delay is not charged to the
outside path. Every budgeted port is driven by ``BUFx2_ASAP7_75t_L`` and
loaded with 5 fF. Minimum input and output delays are 0. The budgets are listed
below, with the time left inside the cluster after 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 10 14 14 14

   * - interface
     - ports
     - clock
     - edge
     - input delay
     - output delay
     - left inside
   * - event input
     - ``evt_*``
     - ``clk_core``
     - west
     - 470 ps
     - 470 ps
     - 437 ps
   * - forward results
     - ``fwd_*``
     - ``clk_core``
     - east
     - 420 ps
     - 420 ps
     - 487 ps
   * - image port
     - ``img_*``
     - ``clk_core``
     - south
     - 375 ps
     - 375 ps
     - 532 ps
   * - register port
     - ``cfg_*``
     - ``clk_cfg``
     - west
     - 2 ns
     - 2 ns
     - 1.97 ns

The 1687 ports are timed on ``tck`` and the scan ports on the 10 ns
shift clock, with budgets set in the cluster constraints. The three
resets are asynchronous and pass synchronizers, so they carry no
budget. ``clk_core`` enters at the north edge in the centre channel, and
every other clock and reset port is on the west edge.

10 Resets
=========

Each clock domain has its own reset. The effect of each reset on each
interface is listed below. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - interface
     - ``rst_core_n``
     - ``rst_cfg_n``
     - ``ijtag_reset_n``
   * - event input
     - ``evt_ready`` 0 until the accumulator clear is done and every
       tile is out of reset, then 0 until a forward or back mode is
       written. Descriptors in flight are discarded.
     - no effect
     - The 1687 disable bits return to 0, so ``TILE_ENABLE`` alone
       decides which tiles take events.
   * - forward results
     - ``fwd_valid`` 0. A result on offer is withdrawn without a
       transfer and lost.
     - no effect
     - no effect
   * - image load
     - ``img_in_ready`` 0. The image SRAMs keep their contents, and a
       partly loaded slab stays partly written.
     - no effect
     - no effect
   * - accumulator unload
     - ``img_out_valid`` 0. All 256 rows of the eight accumulator SRAMs
       are written to zero (256 cycles, ``STATUS`` bit 1).
     - no effect
     - no effect
   * - register port
     - An access that the core had acknowledged before the reset
       completes with the word read then. Any other access to a
       core-domain register is not acknowledged until the core is out
       of reset, and then completes.
     - ``cfg_ack`` 0, the access is abandoned. A write that has already
       crossed to the core completes there without acknowledge, and the
       next access is carried out after it.
     - no effect
   * - 1687 network
     - A BIST run in progress is abandoned and ``BIST_STATUS`` clears.
       Captured busy and done read 0.
     - no effect
     - Every SIB closes and every segment bit returns to 0. A BIST run in
       progress, or requested and waiting for its drain, continues to
       its end.

A core reset also returns ``MODE`` to idle, ``TILE_ENABLE`` to 0xFF,
``R_CODE``, ``TOF_BIN_WIDTH`` and ``TOF_SCALE`` to their reset values,
and the counters and ``OVERFLOW`` to 0. K and G keep their contents. The
tile root gates stay open during the reset and for 8 cycles after it, so
the tiles' synchronous resets take effect.

A reset is asserted through a synchronizer and a registered reset tree,
so a port can still complete a transfer in the few cycles after its
reset input falls. Such a transfer is discarded with the rest, except
that a load beat taken then may or may not be written. A host
that keeps ``cfg_req`` at 1 through a configuration reset starts a new
access when the reset ends.

11 Requests that meet
=====================

The cases in which two requests meet on one address or resource are
listed below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Contributions to one accumulator word in consecutive cycles, from
       one tile or several
     - They merge in the coalescing buffer. The stored sum is the
       saturated total of all contributions, independent of their
       order.
   * - Drain-ruled register write while events or image beats flow
     - The write is held until the cluster is drained, then applied and
       acknowledged (section 6.4). No other register can be read
       meanwhile, because the port is four-phase and serial.
   * - Event transferred while a drain-ruled write crosses into the
       core
     - An event accepted before ``evt_ready`` falls is processed under
       the old settings, and the drain waits for it. Which of the two
       comes first is free.
   * - ``MODE`` written with the value already set
     - It drains as any other mode write, and the beat counter restarts.
   * - Table write to a tile whose clock is stopped
     - The top opens the tile's clock from the request and holds the
       write three cycles. The write lands.
   * - Results of several tiles ready together
     - They leave in completion order, round robin among tiles that
       finish together. The order is free, and each result carries its
       event ID.
   * - Load beat offered during a mode change
     - Refused. ``img_in_ready`` is 0 from the request on, and the beat
       counter restarts at the ``MODE`` write.
   * - Unload beat while coalescing entries hold sums
     - Cannot happen. The ``MODE`` write that enters unload mode drains
       the cluster and retires every entry first.
   * - Event offered while no tile is enabled
     - Refused. ``evt_ready`` is 0.
   * - ``TILE_ENABLE`` = 0 written while a descriptor waits at a tile
     - The mask write waits for the drain, so the waiting descriptor is
       processed (and returns its result in forward mode) before the
       mask is applied. ``evt_ready`` is 0 afterwards.
   * - BIST start through the 1687 network during traffic
     - The cluster drains first, with ``STATUS`` bit 3 readable at 1,
       then runs BIST with ``STATUS`` bit 2 at 1. The mode is unchanged.
       The SRAMs hold zero afterwards. A beat on offer in unload mode
       stays on offer through the run, and the beats after it read zero.
       The beat counter is kept.
   * - ``OVERFLOW`` write-1-to-clear in the cycle of a new saturation of
       that bank
     - The bit stays set.
   * - Counter at 2^32 - 1 incremented
     - It wraps to 0. No flag is set.
   * - Reset in mid-transfer
     - Per domain, as in section 10.
   * - ``STATS_CLEAR`` written in the cycle of a counter's increment,
       release 1.4
     - The counter reads from 0 afterwards. Whether that increment
       counts follows from its cause's edge against the clearing edge
       (specification 10.2).
   * - Counter read while it moves, release 1.4
     - The read returns all 32 bits as they stood after one
       ``clk_core`` edge.
   * - ``STATS_CLEAR`` written under traffic, release 1.4
     - Applied without a drain. Entries open at the clear write back
       afterwards, so ``MERGE_COUNT`` plus ``WRITEBACK_COUNT`` may exceed
       the contributions taken after the clear by at most 32 and the
       increments admitted at the clearing edge.
   * - First access after a reset, release 1.4
     - ``MERGE_COUNT`` and ``WRITEBACK_COUNT`` read 0 after a core reset
       and keep their values across a configuration or test reset.
   * - Configuration reset during a ``STATS_CLEAR`` access, release 1.4
     - A clear that the core side has already taken is applied and
       completes without an acknowledge. One that the core side has not
       yet seen is lost with the access.

12 Cases settled late
=====================

Cases that earlier drafts left open (writes to read-only registers,
reads of the table windows, unused bits, ``MODE`` values 5 to 7,
``R_CODE`` of 0, table addresses above 0x3F, held accesses across a
core reset, unload beats left on offer, traffic during BIST, a start
bit high at the end of a core reset, tiles disabled through the 1687
network, SIB capture and the ``tck`` edges) are defined in section 7.9
of the specification. A testbench follows those rules.

13 Ports at idle
================

When the cluster has no work, the top stops the clock of its spine
(specification section 2.4) four cycles after the last activity.
Only the image load port shows the stop. Cycles below are ``clk_core``
cycles, and a transfer happens in a cycle in which valid and ready are
both 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case at idle
     - what the ports show
   * - first image beat in load mode
     - ``img_in_valid`` rises in cycle V0 and is held. ``img_in_ready``
       is 0 in V0 and V1 and 1 in V2, so the beat is taken in V2. The
       following beats are taken one a cycle as before. With the spine
       running (a beat a few cycles after the last one), the beat is
       taken in V0.
   * - event
     - Unchanged: ``evt_ready`` is high at idle and the event is taken in
       the cycle it is offered. Its tile resumes in two cycles
       (section 3.2).
   * - register access, table write
     - Unchanged: the access wakes the spine while it is pending, so
       ``cfg_ack`` comes at the same ``clk_core`` cycle as with the spine
       running, and a drain-ruled write is acknowledged as in section 6.4.
   * - forward result held by ``fwd_ready`` low
     - The spine never stops while a result is held, so the result stays
       on ``fwd_data`` with ``fwd_valid`` high until it is taken, and the
       following results leave in order.
   * - unload beat held by ``img_out_ready`` low
     - Unload mode keeps the spine running, so the held beat and the
       following ones leave as in section 5.2.
   * - BIST started through the 1687 network
     - The start wakes the spine, and done and the fail flags are read as
       in section 8.1.
