.. ----------------------------------------------------------------------
.. design_review.rst    Review findings on the cluster plan
.. ----------------------------------------------------------------------

==========================================
Design Review of ``torp_cluster``
==========================================

1 Design review
===============

The architecture plan of the projector cluster was reviewed before any
design work, with only the requirements and the plan at hand. Concrete
cases were worked through the plan step by step: area and pin counts
against the floorplan, timing and IR budgets recomputed across the
boundaries, and the design's own hazards followed cycle by cycle. Each
finding below comes with the case that fails, and the fix now stands in
the specification. No requirement was eased.

The last column names the run first planned for each finding. The
runs that now cover each finding are listed in section 3, which
supersedes that column where the two differ.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - no.
     - failing case
     - severity
     - fix
     - run first planned
   * - R1
     - The root clock gates are closed during core reset, so the tiles'
       synchronous resets never see a clock edge. A tile reset in
       mid-tube wakes with its old state and replays the tube into the
       banks and the result port.
     - serious
     - The root gates are held open during core reset and for
       ``TILE_RESET_HOLD`` (8) cycles after it, and the enable flop
       resets to 1. ``evt_ready`` stays low until every tile is out of
       reset.
     - resets, four-state reset check
   * - R2
     - Words hold four voxels along x, but x-major tubes were walked
       plane by plane. Each word was sent four times, so either every
       voxel was weighed four times or a 980-voxel tube took about 1,120
       cycles instead of 250.
     - serious
     - For an x-major tube the walker steps one word column (four
       planes) per visit and forms each slot's offsets and mask at its
       own plane.
     - forward_basic, forward_sustained
   * - R3
     - The throughput figure counted every slot of a word sent. It
       read about 28 while x-major tubes formed only 7 useful weights a
       cycle.
     - moderate
     - Lane slots (goal 27) and in-window weights (goal 19) are reported
       apart, beside cycles per 1,000 in-window voxels.
     - forward_sustained, workload
   * - R4
     - The platform's SRAM simulation model ORs a write into the stored
       word. A retire that adds 3 to a stored 5 leaves 13 instead of 8,
       unload clears nothing, and March C- fails all sixteen good
       macros.
     - serious
     - Project-written simulation models overwrite on a write and drive
       X on the read data with ``ce_in`` low.
     - load_unload, test_access
   * - R5
     - A mode change or BIST start takes the banks with work in flight.
       An unload clears a row that a pending retire then writes back with
       a pre-unload sum, and BIST started mid-run flags a good macro.
     - serious
     - Mode, mask, window, TOF and table writes and a BIST start are
       carried out only when the cluster is drained. Event and image
       input are refused meanwhile, and ``STATUS`` shows the drained
       state.
     - mode_change, test_access
   * - R6
     - Sums of 32-bit products in 32-bit accumulators wrap. Two
       contributions of 0x7FFF8000 reach 0xFFFF0000 and a third wraps.
     - serious
     - A contribution is below 2^20. Merge, retire and forward
       accumulation saturate at 2^32 - 1, and each bank keeps a sticky
       overflow flag in ``OVERFLOW``.
     - saturation
   * - R7
     - The top's own cells were planned at 17,000, but storage alone is
       about 8,200 flops. With the saturating adders, rotators and hold
       buffers at 1,696 SRAM inputs the top reaches about 34,000.
     - serious
     - The pending descriptor is kept only in the tile-port register,
       coalescing entries load through clock gates, and SRAM clock pins
       hang on the register tree. The top is counted by unit at first
       synthesis and its planned size corrected, with no function cut.
     - first synthesis, count by unit against the 34,000 ceiling
   * - R8
     - The SRAM row draws 64 mW in about 24,000 um2 (2.7 W/mm2). A drop
       of 1.3 to 2.7% at 1.6 W/mm2 scales to 2.2 to 4.6% over the
       spine, above the top's 2.1% share.
     - serious
     - Bumps are given as footprints of feed points on M9, M8 and M9
       are widened over the spine, and the limit is split as 0.3% in the
       tile and 2.1% at the top.
     - floorplan IR run of the spine with SRAM currents, IR at both
       levels at sign-off
   * - R9
     - Choosing ``LANES`` by cell count alone could take three lanes (24
       weights a cycle, below 27) or five (a lane with no voxel to weigh).
     - serious
     - ``LANES`` is 4, matching the four-voxel fetch width.
     - first synthesis at three, four and five lanes
   * - R10
     - A tile had no way to learn the mode, R or the TOF bin width. Its
       ports carried none and the descriptor had no free bit.
     - serious
     - Each tile holds copies of mode, R, bin width and TOF scale at
       fixed table addresses, written to all tiles while drained.
     - config_change
   * - R11
     - Coalescing entries free up on even cycles, so a bank's grants go
       to the same four tiles and the other four stall.
     - serious
     - A tile refused at a bank has priority for that bank's next free
       entry, so no tile waits more than two rotations.
     - workload (grant share per tile)
   * - R12
     - A table write to a stopped tile is lost. The write lasts one
       cycle, the clock enable follows a cycle later, and every table
       keeps its reset value.
     - serious
     - The top opens the tile's clock from the request and holds
       ``tbl_we``, ``tbl_addr`` and ``tbl_wdata`` for three cycles.
     - registers
   * - R13
     - Coordinates in 5.7 format could not hold 32.0. A line leaving
       through x = 32 wrapped to zero length and a division by zero.
     - moderate
     - Coordinates are signed 6.6 relative to the slab centre. A line of
       zero length or an empty window returns 0 in forward mode and adds
       nothing in back mode.
     - forward_basic, back_basic
   * - R14
     - BIST done, the fail flags and tile busy entered the ``tck``
       capture flops unsynchronized, and the crossing check fails.
     - moderate
     - Done and busy are synchronized into ``tck``, and the fail flags
       are captured only when the synchronized done is 1.
     - test_access, crossing check at sign-off
   * - R15
     - The ``clk_cfg`` chain (about 100 flops) cannot be balanced to
       10% with the core chains. An outline sized at 58% from the scan
       netlist ends at 63 to 72% routed.
     - moderate
     - The 10% balance applies to the ``clk_core`` chains. The outline
       allows for 8 to 24% growth from the scan netlist.
     - floorplan and scan check, routed utilization

2 Second review
===============

The revised plan was reviewed again by working the mode change under
load, a line at the slab border, the TOF origin, the state after a core
reset and the tile mask through it. The five faults found are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - no.
     - failing case
     - severity
     - fix
     - run first planned
   * - R16
     - A mode change during back-projection deadlocks. The drain
       withheld grants, so tiles with queued contributions could never
       empty and never dropped busy.
     - serious
     - Grants continue during a drain while any tile is busy or a
       contribution is in flight. Entries retire once no tile is busy.
     - mode_change
   * - R17
     - The descriptor could not express a line that passes just outside
       the slab, so border voxels within R of it lost their
       contributions.
     - serious
     - Two points on the line as signed 6.6 coordinates relative to the
       slab centre, clipped to the slab widened by R. Every slab plane
       between them is walked.
     - forward_basic, back_basic
   * - R18
     - The TOF bin had no defined origin or scale, so no model could
       match the window.
     - serious
     - The bin is a signed distance along the line from the midpoint of
       the two points, positive toward the second, converted with the
       line's length per major-axis step.
     - forward_basic, config_change
   * - R19
     - The accumulators were not cleared after power-up or a core reset,
       so the first back-projection added into unknown sums.
     - serious
     - After every core reset all 256 rows of the eight accumulator
       banks are written to zero, with ``evt_ready`` low until done.
     - resets, load_unload
   * - R20
     - Writing ``TILE_ENABLE`` = 0 with a descriptor waiting left it with
       no tile to go to, so the drain never finished and the register
       port locked.
     - serious
     - A mask write is applied only when drained, so the waiting
       descriptor finishes first. ``evt_ready`` is low while no tile is
       enabled.
     - registers

3 Closure review
================

The layouts of both levels were reviewed against the peak-power drop
limits, the skew through the hierarchy, the cell counts and the views
that chip integration takes. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - no.
     - failing case
     - severity
     - fix
     - run first planned
   * - R21
     - The tile's drop at peak power was 0.42% against 0.3%, lost in the
       M1 and M2 rails between M5 straps 5.8 um apart, beside large
       clock buffers.
     - serious
     - Eight M5 strap pairs a lane column (2.88 um).
     - sign-off ir, R34
   * - R22
     - The cluster's M9 straps under the bumps were 5 um wide, against
       the deck's 2 um maximum (M9.W.5).
     - serious
     - An even mesh of interleaved 1.8 um straps at 1 um spacing.
     - sign-off drc, R36
   * - R23
     - The top grew from 46,383 synthesized to 87,165 placed cells, of
       which 17,400 were buffers that sharpened nets over the tiles and
       SRAMs against crosstalk that no limit asks for.
     - minor
     - The sharpening is turned off at the cluster's global route.
     - sign-off electrical, R37
   * - R24
     - The hardened views' models timed two inputs of a gate on one net as
       switching together, 15.8 ps away from the flat timing of
       ``cfg_addr[11]``.
     - minor
     - Models are written with each input timed alone.
     - check-views

   * - R25
     - The tiles' root gates' enable flops were clocked at their gate's
       input, 250 ps ahead of the top's leaves, and the SRAM clocks hung
       far up the tree, so register pairs across the hierarchy were
       300 ps apart.
     - serious
     - Enable flops and SRAM clock pins stay on the tree, which is
       balanced against the tiles' modelled insertion delay. Each
       enable is a clock-gating check.
     - check-flat-timing, sign-off clocks
   * - R26
     - Tile port regions pulled registers and their enable gates that
       also feed far logic to the tiles, so the placed slack swung
       from -46 to -397 ps between runs.
     - minor
     - Regions by connectivity to the tile pins, removed after global
       placement.
     - placed slack, R38
   * - R27
     - The tree stage's repair removed the buffer on ``img_in_valid``,
       leaving a port that meets logic directly.
     - minor
     - Port nets that meet a single buffer are kept from the tree
       stage on.
     - sign-off electrical, R39
   * - R28
     - The own grid report counted the factor of 1.25 twice and gave
       every tile the first tile's power, and the flat check took its
       port reference from all flops, tiles included.
     - minor
     - Shares at peak and at 1.25 times peak with the 3% sum, each
       tile its own power, port budgets from the top's registers.
     - grid-report, check-flat-timing
   * - R29
     - The testbench put every directed point 1/64 voxel further from
       zero, so the corner cases were not where their comments said.
     - minor
     - The conversion no longer adds half a step before rounding.
     - forward_basic, back_basic
   * - R30
     - The testbench ran ``clk_core`` at 938 ps, not 0.937 ns, and its
       model dropped an unload beat left on offer only at the mode
       write's acknowledge, after an event of the new mode had added
       into it. reset_core failed on 37 of 1,000 seeds at 0.937 ns.
     - minor
     - The period is rounded once and timed by the testbench over 1,000
       edges. The beat is dropped at the write's request. The RTL was
       right and is unchanged.
     - reset_core seeds 1 and 30 in sign-off, 14 more in ``make
       bench`` (runs/r43)
   * - R31
     - The flat check read skew from the timer's own report, which
       counts a clock gate's enable check as a register pair (285.1 ps)
       and adds uncertainty and a reconvergence term to a real pair
       70.9 ps apart (149.3 ps).
     - minor
     - Skew is taken from nominal clock arrivals at every register
       clock pin over pairs joined by a data path, with the clock gates
       listed apart with their enable slack.
     - check-flat-timing and its late-register bad input (runs/r45)
   * - R32
     - In shift mode the timer passes no rising edge through an
       integrated clock gate whose test enable is held at 1, so the flat
       check timed only the 3,039 ungated top registers of 68,969.
     - minor
     - The flat check holds each gate's test enable at 0 for timing in
       shift mode, which leaves the gate's clock arc timed.
     - check-flat-timing, shift mode (runs/r45)
   * - R33
     - The grant bound of 7.4 was held only by the bank units' own
       assertion, and six surviving mutants were called equivalent
       without a committed proof.
     - minor
     - A formal proof of the bound on the bank unit with free request
       inputs, and a proof of each mutant's equivalence at the tile's
       ports. Mutant 103 is found apart and stays a survivor.
     - make formal-fairness, make formal-mutants and their bad inputs
       (runs/r44)
   * - R34
     - Mutant 103 of the tile, in which a walked plane outside the TOF
       window waits on a pending record, survived the tile's bench,
       since no rule bounded the walker's time on such a plane.
     - minor
     - Specification 6.1 bounds the extra cycles that outside planes
       cost a run of tubes on one tile, and the registers run checks
       the bound on every tile with a window cut at both ends.
     - registers, sign-off mutants (runs/r51)
   * - R35
     - The core reset case of R19 and R30 was reached only by seeds
       whose random line passed the slab corner.
     - minor
     - reset_core ends on every seed with a directed case that builds
       the reset, the clear, the beat on offer and the event taken
       during the mode write, and checks that each step happened.
     - reset_core, with the bookkeeping fix reverted as bad input
       (runs/r51)
   * - R36
     - The bench's resume figure was a tube's latency after idle less
       its latency with the clocks forced on, which read -1 because the
       two probes met the slot rotation one phase apart.
     - minor
     - Both probes are queued at a rising edge, and the figure is the
       most cycles that a stopped clock adds to a tube's result over
       the eight tiles each enabled alone. The capture itself is seen
       only by the own resume check, since the bench keeps to the ports.
     - idle, check-idle (runs/r51)
   * - R37
     - The grant bound was proved on bank 0 alone, while each bank's
       slot counter starts from its own number.
     - minor
     - The proof runs for every bank and checks that the bank unit
       takes the proof's bank.
     - make formal-fairness, 8 banks (runs/r50)
   * - R38
     - The first port-independent resume figure read each tile's capture
       through a probe bound inside the tiles, which sign-off's design
       rule for a bench forbids.
     - minor
     - The bench keeps to the ports, and the capture is left to the own
       resume check, which now sees every tile resume.
     - sign-off design, check-idle (runs/r51, runs/r52)
   * - R39
     - The goal of 19 in-window weights a cycle was derived from 70% as
       the lowest in-window share of a word, but y- and z-major tubes
       give two thirds, so a run of those alone would need 28.5 lane
       slots a cycle to meet it.
     - minor
     - Specification 9.4 derives the word share by major axis and states
       the goal as a share of the run's tube mix (74.4% derived, 74.8%
       measured).
     - make lane-losses, make lane-bound (runs/r48)
   * - R40
     - Release 1.1 (forward weights formed during the read) was first
       held to release 1.0's slot-rotation bound of 93% of tile cycles
       (268.9 cycles per 1,000 lane slots), while the change's simulated
       95.2% of cycles outside the tail already lies above it, and its
       throughput target of 29.3 mean lane slots sat 0.1 below the one
       measurement, within the spread of the seeds. The bound holds for
       a pool in which about eleven words wait; the change lets about
       seventeen wait.
     - serious
     - The bound is release 1.0's and is derived again for the new
       credit timing; the target is 29.2 lane slots and 21.8 in-window
       weights a cycle as the mean of seeds 1 to 8, about two standard
       errors of an eight-seed mean below the measured 29.40 and 21.98.
     - make lane-bound with both credit timings; seeds 1 to 8 of
       forward_sustained on release 1.0 and 1.1 with the issued and tail
       shares beside each seed (runs/r54)
   * - R41
     - Both new paths of release 1.1 failed or nearly failed at 0.937 ns
       before layout when the next entry was chosen from the state after
       this cycle's pop (grant, pop, free-entry choice and an 18-entry
       select in one cycle, -36.5 ps at synthesis), and when the table
       read started at the pool's head (+20.8 ps).
     - serious
     - The entry for the next owned bank is chosen from the registered
       pool with one bypass for this cycle's write, entries kept in
       place, and registered with the availability flag; the table read
       starts at the E0 request register, five stages ahead of the
       product stage.
     - placed and routed slack of the named paths (make tile-paths);
       RTL assertions that every issued word is in the pool and of the
       owned bank, and that the pool is empty whenever the owned bank
       does not advance by one (a stopped clock), on every bench run
       (runs/r54)
   * - R42
     - The plan's drain rule withheld grants from the request on, so a
       back-projection tile with queued contributions would never drain
       and a mode change would hang.
     - serious in the plan's text
     - Specification 7.7 already continues grants while any tile is busy
       or a contribution is in flight. No design change.
     - drain (unload requested with contributions queued, mode and BIST
       requests under traffic) on RTL and netlists (runs/r54, runs/r55)
   * - R43
     - The plan held only mode and all-tile configuration writes to the
       drained state, so a tile table write under forward traffic would
       change words already in the pool once the weights are formed at
       the read.
     - moderate in the plan's text
     - Specification 7.7 already carries every tile table write only
       once drained; the result equals release 1.0's.
     - drain (a table write under forward traffic) on RTL and netlists
       (runs/r54, runs/r55)
   * - R44
     - Six more full pool entries (about +2,000 cells) would put the
       tile near 61% utilization in the locked outline, against 58%
       within one point.
     - moderate
     - More entries only as forward-only entries sized for the slot
       fields, and only if the routed tile stays within the outline and
       utilization; the walker's bank order first. Neither was needed:
       release 1.1 met its throughput target with 655 placed cells fewer
       than release 1.0, and its routed tile fills 56.8% of the locked
       outline, below the window (a listed miss, runs/r55).
     - routed tile utilization by check-utilization and the die-area
       goal at sign-off (runs/r55)
   * - R45
     - A tile die-area ceiling of 10,600 um2, justified by the window's
       lower edge, which check-utilization already guards, would leave
       little room at the upper edge: the floorplan rule crosses it at
       7.0% growth (93.96 x 112.86 um, 10,604 um2), and no outline under
       it holds at 59% a routed tile grown 9.1% over its scan netlist.
       Specification 8 still planned for 8 to 24% growth, at which the
       rule gives 10,704 um2.
     - moderate
     - The tile's ceiling is 10,650 um2, sized for the upper edge: the
       rule stays under it up to about 7% growth, and the largest
       outline under it holds 9.3% growth at 59%, against 5.9%
       measured. The specification gives the measured growth (6.2% in
       release 1.0, 5.9% in 1.1).
     - tile floorplan stage line (scan area, growth, die, core);
       check-utilization on the routed tile; the die-area goal at
       sign-off of both levels
   * - R46
     - The cluster's die-area ceiling of 169,500 um2 caps the channels
       between tiles at about 11 um on a square die, tighter than the
       12 um that the specification allows.
     - minor
     - The specification states the cap that the ceiling implies; the
       planned channels are about 10.15 um.
     - channel widths in check-utilization; the cluster's die-area goal
       at sign-off
   * - R47
     - Nothing would wake a stopped spine for an image beat or a BIST
       start at idle. After a load-mode write the cluster drains and the
       spine stops; ``img_in_valid`` rises, ready stays low while the
       spine is stopped, and no wake term sees the valid, so ready stays
       low for ever. A BIST start set through the 1687 network at idle
       would never see done.
     - serious
     - The spine's enable is registered on the free clock and raised by
       the tile gates' conditions (clock-force bit included),
       ``img_in_valid`` sampled by a free-running flop, an image port
       that is not idle, a drain request (a BIST start from the 1687
       network is one until BIST runs), BIST and the clear running, and
       a pending core-domain access. ``img_in_ready`` is the free-running
       ready register gated with the enable (valid at V0, accepted at
       V2, specification 2.4).
     - directed cases image_load_idle and bist_idle on RTL and the final
       netlists; the RTL assertion that a beat offered at V0 finds the
       spine running at V2, with a bad copy whose wake ignores
       ``img_in_valid``
   * - R48
     - The spine could stop with a forward result held: with
       ``fwd_ready`` low the east register holds one tile's result,
       another tile hands over its last result and drops busy, the spine
       stops, and when ready rises the output register gets no edge, so
       the first result is taken again and the second never leaves.
     - serious
     - A result held in the arbiter and a descriptor waiting are wake
       conditions, and the arbiter's valid bits and pointers stay on the
       free clock; only its data registers are spine-clocked, through
       load gates. Unload mode keeps the spine running, so a beat held
       at ``img_out`` never meets a stopped clock.
     - directed cases fwd_held_idle and unload_backpressure on RTL and
       the final netlists; the RTL assertion that a held result finds
       the spine running, with a bad copy whose stop condition forgets
       held results
   * - R49
     - SRAM gate enables registered beside the gates would add a
       register to the five-cycle read path: tile 0 at the west end owns
       bank 7 in cycle 1, its request is captured at E1 beside tile 0,
       rotated across the spine in cycle 1 and read at E2. An enable
       registered from the rotated request would move the read to E3
       and the lane input to E6.
     - serious
     - The read keeps five cycles. Each bank has an access flag, loaded
       at E1 from the owning tile's request valid through the slot
       rotation, in parallel with the tile-port register; the image port
       strobes and the coalescer's retire state are already registers,
       and the registered BIST level holds the macro gates open.
     - the bench on RTL and the final netlist with every throughput
       figure compared with release 1.2's; the RTL assertions that the
       access flag equals the rotated request valid, that every access
       gets its edge and that an edge comes only with an access or BIST;
       every SRAM gate's enable reported by name after the tree
   * - R50
     - The idle SRAM target (at most 5 mW) is met by the spine gate
       alone, since the macros lie below it, so a stuck-open or missing
       SRAM gate would pass.
     - moderate
     - A second target in an active window: the SRAMs in the peak
       back-projection window by Liberty at most 28 mW, since the image
       macros are never accessed there; the forward window's figure
       beside it.
     - SRAM Liberty power in the idle, back-projection and forward
       windows (make power-breakdown)
   * - R51
     - Enable slack read at placement with ideal clocks shows none of the
       insertion that a gate loses, so an enable at +30 ps at placement
       goes negative once the tree exists.
     - moderate
     - Every gate enable is reported by name at placement with the
       expected latency below each gate applied, and again after the
       tree, each against the margin target plus release 1.2's routing
       loss.
     - the named enable report at placement and after the tree in the
       run record; sign-off slack
   * - R52
     - If the pending descriptor registers stopped with the spine, a
       descriptor accepted at E0 would load at the spine's first edge,
       E2, the tile would capture it at E3, and the resume figure would
       change or the tile would take stale contents.
     - moderate
     - The event input register, the pending descriptor registers and
       their valid bits stay on the free clock with the dispatcher; the
       descriptor registers load through gates on the free clock.
     - check-idle's resume (2 cycles a tile) and the bench's resume
       figure (0 added) on the final netlist; directed case
       event_after_idle on every tile
   * - R53
     - The plan named the retire gate's late sinks as the hold cause,
       but they launch the paths into the SRAMs, so their lateness adds
       hold margin there, and balancing them earlier takes it away.
     - minor
     - The cause is found from the failing hold paths before any sink is
       moved: clock arrivals at launch, capture and the macro pin at the
       fast corner, the macro's 50 ps hold under the 10% derate, and the
       cells that repair chose.
     - run record of the failing hold paths before and after, and the
       top's hold buffers by make cell-growth

   * - R54
     - The statistics path relied on a linger of the spine gate. With an
       enable raised only while an entry is unretired, eight banks that
       retire their last entry in one cycle load their writeback bits at
       the next edge and the sum one edge later, and the spine stops
       before the counters' edge, so up to eight writebacks wait in the
       sum register and the first read after the drain is short.
     - serious
     - The path is three spine edges from the retire's write edge, inside
       the four cycles in which the spine gate's enable stays set after
       a wake condition (specification 2.4 and 10.3). An RTL assertion
       holds that no statistics bit is in flight when the spine stops.
     - directed case: all eight banks retire their last entry in one
       cycle, no access until the spine stops, ``WRITEBACK_COUNT`` read
       twice against the model; the in-flight assertion on every bench
       run, with a bad copy whose extra sum stage the linger does not
       cover
   * - R55
     - The identity of merges plus writebacks against contributions
       fails after a clear under traffic, since entries open at the
       clear write back later, and the nonzero-word bound fails when the
       host clears between two subsets without an unload. Merges into an
       entry under retirement were not said to count.
     - moderate
     - The exact identity holds from a core reset or a clear while
       drained to the next drain, a bound after a clear under traffic,
       and the nonzero-word bound only with no clear or reset since the
       slab was last zero. ``MERGE_COUNT`` counts every contribution that
       does not allocate (specification 10.4).
     - directed cases: clear while drained (exact), clear under traffic
       (bound), first access after a core reset; the sustained
       back-projection run's identity against the reference model
   * - R56
     - Release 1.3's final database is filled, so a new cell finds no
       free site, and removed filler, start cells resized by repair and
       new load gates are changes to the start database that a frozen
       check with two exceptions rejects at the first placement.
     - moderate
     - Filler is removed only under new cells (never taps or decaps) and
       fill is added again. The frozen table lists removed cells,
       removed filler, resized start cells, new load gates and new clock
       sinks, each with its reason and count, and the goals count cells
       gross without fill.
     - frozen check of ``signoff/torp_cluster_eco.toml`` with its figures
       (cells added, removed, resized and moved) in the ECO's run record
   * - R57
     - Copying whole fan-in cones duplicates the coalescers' hit compare
       and the old counters' incrementers, and counters at the spine's
       middle send 64 bits and the clear about 200 um to the register
       block, so the cell and area estimate missed the goals of 1,500
       cells and 150 um2.
     - moderate
     - Cones stop at existing registers and nets of the same function,
       found by query. The clear is one gate a bit ahead of the old
       counters' logic. The sum stage sits at the spine's middle and the
       counters beside the register block. The netlist step reports
       gross and net cells and area before any layout step.
     - the ECO netlist step's report of cells and area added and
       removed; the ECO configuration's cell and area goals at sign-off
   * - R58
     - A counter behind a load gate that opens only on an increment or a
       clear sees no edge during a core reset, so its synchronous reset
       never takes effect and the first read after reset is unknown.
     - minor
     - Each new load gate's enable is also raised while the core reset
       tree is asserted, as at the tile root gates.
     - directed case: both counters read as 0 in the first access after
       a core reset, on RTL and the ECO netlist; the four-state reset
       check on the ECO netlist
   * - R59
     - A read of a core register met by a core reset was acknowledged
       with 0. The core side's reset cleared the acknowledge and the read
       word at one edge, while the register port side still saw the
       acknowledge through its synchronizer and copied the cleared word,
       or a mix of old bits and zeros.
     - serious
     - The read word has no reset and loads only while no acknowledge
       stands. An acknowledge raised before a core reset stays up until
       the request falls, the port side takes it only while the core is
       seen out of reset, and the request's address and data hold
       through a configuration reset. ``STATS_CLEAR`` uses the same
       crossing.
     - directed cases: a ``TILE_ENABLE`` read swept across a core reset
       in 250 ps steps, a write and a ``STATS_CLEAR`` across a core
       reset, accesses across a configuration reset; on RTL and the
       final netlists; sign-off crossings
   * - R60
     - A poll after a second BIST start captured done 1 of the earlier
       run, with flags that were cleared or still the earlier run's,
       and ``BIST_STATUS`` read the earlier result while the new run
       waited for its drain.
     - moderate
     - Done falls while a start is pending, the 1687 capture holds done
       and the flags at 0 from the start update until the synchronized
       done has fallen, and ``BIST_STATUS`` reads the flags only with
       done.
     - directed cases: a poll at once after a restart, and a restart
       that waits for a drain held by a result, on RTL and the final
       netlists
   * - R61
     - A core reset low over two edges, the documented minimum, let a
       result out after it. The tiles take the reset two registers
       after the top's leaves, so the top's result registers left reset
       while a tile still offered a result from before it.
     - serious
     - The core reset's root is held two cycles longer at release, so
       every top register that takes a tile output is in reset until the
       tiles' flops have taken it, at power-up too.
     - directed cases: 40 resets over two edges and over three edges in
       forward traffic, and a two-edge power-up reset from unknown
       state, on RTL and the final netlists

4 Coverage as run
=================

The table below gives the runs that cover each finding. The testbench
runs (``+test=NAME`` of ``tb/torp_cluster_tb.sv``) passed, all eleven,
in the sign-off bench check at commit 7e9245a and later, and all twelve
(reset_core at seed 30 added) in the sign-off runs R46 and R47. Layout runs are
those of ``runs/table.rst``.

======  ===============================================================
item    covered by
======  ===============================================================
R1      reset_core (core reset alone with tubes in flight, event in the
        first cycle after release), four-state reset check (own script)
R2      forward_basic, back_basic (tubes along x, y, z and diagonals),
        forward_sustained (cycles by major axis)
R3      forward_sustained and workload FIGURE lines, goals in the limits
R4      back_basic (unload, then a second unload reading zero),
        ijtag_bist (BIST passing on good macros)
R5      drain (mode change and BIST start under forward and back traffic)
R6      saturation (4,100 maximum contributions, OVERFLOW flags, W1C)
R7      synthesis cell counts by unit in runs/r01 and r05 (the top's own
        cells are 46,519 against 1.5 times the planned 34,000)
R8      spine drop at floorplan in runs/r04; sign-off ir from the bumps
        at peak power, 1.39% on VDD and 1.58% on VSS against 2.1%
        (R42, runs/r40)
R9      runs/r01 and specification 6.1 (four lanes kept, three cannot
        reach 27 slots a cycle, five has no voxel)
R10     forward_basic, back_basic, drain (R, bin width and scale changed
        between batches and under traffic)
R11     formal proof on each of the eight bank units that no tile
        waits more than two rotations for a grant (``make
        formal-fairness``, a bounded run of 48 cycles and PDR, runs/r44,
        runs/r50), which fails without the urgent
        rule (``make formal-fairness-bad``); the bank units' own
        assertion; workload checks that a burst one bank over is
        accepted at the same cycle offsets. The grant share by tile is
        not visible at the ports.
R12     forward_basic and registers (tables loaded right after reset
        with every tile idle)
R13     forward_basic, back_basic (faces, axis-parallel, zero length,
        TOF window outside the slab)
R14     ijtag_bist, reset_config_test; sign-off crossings pass with
        every crossing listed by scheme (R31, runs/r28)
R15     floorplan and scan check in CI (check-floorplan); routed tile
        utilization 57.8% against 58% within one point (R34, runs/r34)
R16     drain (back to unload with contributions queued)
R17     forward_basic (line at z = -4.25 voxels within R of layer 0)
R18     forward_basic (TOF bin from the midpoint on a diagonal)
R19     reset_core (accumulators zero after a core reset with no unload
        or BIST first), at seeds 1 and 30 in sign-off and 14 more
        seeds in ``make bench`` (runs/r43)
R20     registers (TILE_ENABLE = 0 while events wait)
R21     sign-off ir of the tile at peak power (runs/r33, runs/r40)
R22     sign-off drc of the cluster, no M9.W.5 marker (R36, runs/r33)
R23     cell counts by stage, scripts/cell_growth.py (runs/r34)
R24     check-views (model against flat timing at every port)
R25     check-flat-timing over register pairs and sign-off clocks
        (runs/r35, runs/r45)
R26     placed slack over five seeds (runs/r35)
R27     sign-off electrical, port buffers (R42, runs/r40)
R28     grid-report and check-flat-timing with their bad inputs
R29     forward_basic, back_basic with the corrected points
R30     reset_core seeds, the bench's own period check (runs/r43).
        On every seed reset_core also resets the core with contributions
        to bank 0, row 0 in flight and takes an event into unload beat 0
        between the MODE write's request and its acknowledge.
R31     check-flat-timing and check-flat-timing-bad (runs/r45)
R32     check-flat-timing in shift mode (runs/r45)
R33     make formal-fairness on banks 0 to 7, make formal-mutants
        (runs/r44, runs/r50)
R34     registers (window cut at both ends, every tile), sign-off
        mutants (runs/r51)
R35     reset_core directed case on every seed (runs/r51)
R36     idle (cycles that idle adds to a tube on every tile) and
        check-idle (resume to the tile's capture) (runs/r51)
R37     make formal-fairness on banks 0 to 7 (runs/r50)
R38     sign-off design on the testbench, check-idle with eleven
        resumes over all tiles (runs/r52)
R39     make lane-losses and make lane-bound (runs/r48)
R40     make lane-bound, seeds 1 to 8 of forward_sustained on both
        releases with issued and tail shares (runs/r54)
R41     make tile-paths at placement and on the routed tile, the pool's
        RTL assertions on every bench run, with a bad copy that fails
        them (runs/r54)
R42     drain on RTL and on both netlists (runs/r54, runs/r55)
R43     drain on RTL and on both netlists (runs/r54, runs/r55)
R44     check-utilization (fails at 56.8%, below 58% within one
        point) and the die-area goal (passes, 10,680 um2) (runs/r55);
        in release 1.2's outline check-utilization passes at 58.1%
        (runs/r57)
R45     tile floorplan stage line (5,493.5 um2, 6%, die 93.528 x
        112.320 um), check-utilization (58.1%) and the die-area goals
        of both levels (10,505 and 167,454 um2) (runs/r57)
R46     channel widths in check-utilization (10.15 um), the cluster's
        die-area goal (167,454 um2) (runs/r57)
R47     idle cases image_load_idle and bist_idle on RTL and the final
        netlists, idle-cases-bad (runs/r61, R61 and R62)
R48     idle cases fwd_held_idle and unload_backpressure on RTL and the
        final netlists, idle-cases-bad (runs/r61)
R49     the sign-off bench on RTL and gate level with the back-projection
        and resume figures equal to R58's (R61, R62); the access-flag and
        SRAM-edge RTL assertions on every bench run; gate enables after
        the tree (runs/r61 section 5)
R50     SRAM Liberty power by window: 2.06 mW idle, 24.00 mW
        back-projection, 24.96 mW forward (R62, runs/r61)
R51     make gate-enables at placement and after the tree (runs/r61
        section 5); the two release 1.0 image port gates miss and are
        listed
R52     check-idle (11 resumes at 2 cycles) and the bench's resume figure
        (0 added) on R61 and R62; idle case event_after_idle
R53     make hold-paths before (runs/r60) and after (runs/r61 section 4);
        hold buffers 4,838 to 2,319 (make cell-growth, R62)
R54     directed case all_banks_last_retire (make stats-cases, RTL, three
        seeds, and stats-cases-netlist on R71's final netlists); the
        in-flight assertion on every sign-off bench run (R71)
R55     directed cases sustained_identity, clear_drained, clear_traffic
        and first_access_core_reset (make stats-cases, RTL); on R71's
        final netlists all but sustained_identity pass, whose unload
        reads six words unknown in four states (runs/r69 section 4); on
        R78's, after the masked lane reads 0, all pass (runs/r75)
R56     not applicable: release 1.4 is laid out by a full run (runs/r69)
R57     not applicable: release 1.4 is laid out by a full run; the top's
        cells are 45,024 synthesized and 60,674 placed (R71)
R58     directed case first_access_core_reset on RTL and on R71's final
        netlists; stats-cases-bad's copy whose load gate stays shut in
        reset fails it; the four-state reset check on R71's netlist
R59     directed cases read_across_core_reset, write_across_core_reset,
        clear_across_core_reset and cfg_reset_across_access (make
        erratum-cases, RTL, four seeds; erratum-cases-netlist on R71's
        final netlists); the fault cases fail on the RTL of 06544a2
        (erratum-cases-unmended); sign-off crossings (R71)
R60     directed cases bist_restart_poll and bist_restart_drain_wait on
        RTL and R71's final netlists; both fail on the RTL of 06544a2
R61     directed cases short_core_reset, short_core_reset_three_edges,
        short_power_up_reset (RTL) and short_power_up_reset_late (RTL and
        netlists); the two-edge and power-up cases fail on the RTL of
        06544a2; the early power-up case fails on the netlists in four
        states (runs/r69 section 5)
======  ===============================================================
