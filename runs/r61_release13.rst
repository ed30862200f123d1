.. ----------------------------------------------------------------------
.. r61_release13.rst    Release 1.3: clock power recovery at the top
.. ----------------------------------------------------------------------

R61 and R62 Release 1.3: clean sign-off runs of the clock-gated top
==================================================================

Two ``make signoff THREADS=8 SIGNOFF_CORES=8`` runs were made, each on a
clean checkout with an empty build folder, in a folder whose parent
holds the project's locked limits, so that sign-off's lock check ran at
both levels. R59 (runs/r59) holds the figures of release 1.2's layouts
before any change, and R60 (runs/r60) the hold cause.

* R61, commit 75083f5: the clock-gated RTL (specification 2.4) with the
  layout changes of the top (global-route estimate on the extraction
  rules, setup repair at 45 ps, delay cells for hold only, image SRAM
  gates moved up their branch, shift hold delay cells). Both levels
  ended with SIGNOFF PASS. The power breakdown stopped at the first
  buffer of the spine gate's tree (a row the script lacked), so
  check-power-targets failed; with the script fixed, R61's activity
  gave the top 6.50 mW at idle against the 4.7 mW target.
* R62, commit e13a31e: R61 plus the rotators' selects on the spine
  clock (below). Both levels ended with SIGNOFF PASS and every own
  check passed except check-power-targets, which stopped at the
  breakdown's unit rule (91 cells of the spine module's own logic in no
  unit). With that rule fixed (the next commit), the same activity
  files give every target met (section 2). A clean ``make signoff``
  with the fix and the two ``--release`` runs were not run.

1 Idle cause found on R61
-------------------------

R61's breakdown at idle (mW): clock network 1.400, registers 1.220,
logic 3.774, leakage 0.102, top 6.495. Logic was 58% of it: the request
rotator 1.37 mW and 15,151 repair buffers 2.11 mW, of which 1.16 mW lie
behind the return rotator and 0.63 mW behind the request rotator
(traced from each buffer back to its first driver that is not a repair
cell). The rotators' selects came from the free-running slot counters,
so the tile ports' held requests and the SRAMs' held read data moved
through the rotators every cycle while the spine was stopped. Release
1.3 takes the two rotators' selects from spine-clocked copies of the
counters (specification 2.4), with RTL assertions that each copy equals
its counter after every spine edge and that no valid request passes a
stale select.

2 Targets on R62's layouts
--------------------------

=============================================  ==============  ============  ============
figure                                         target          R61           R62
=============================================  ==============  ============  ============
top's standard cells at idle (TT)              <= 4.7 mW       6.495 mW      2.752 mW
top's standard cells at peak (TT)              <= 21.82 mW     17.177 mW     17.549 mW
SRAMs by Liberty at idle                       <= 5 mW         2.062 mW      2.062 mW
SRAMs by Liberty, back-projection window       <= 28 mW        24.002 mW     24.002 mW
SRAMs by Liberty, forward window               stated          24.780 mW     24.960 mW
cluster power at peak (sign-off, TT)           <= 259.3 mW     227.75 mW     228.87 mW
top's own placed cell area (sign-off)          <= 9,467 um2    8,992.4 um2   9,019.8 um2
top's hold buffers (make cell-growth)          <= 2,933        1,641         2,319
cluster setup / hold (sign-off)                >= +40 / +5 ps  +68.9 / +10.9 +68.3 / +10.4
tile setup / hold (sign-off)                   as release 1.2  +27.5 / +11.6 +27.5 / +11.6
flat setup (check-flat-timing, slow, func)     >= +20 ps       +23.5 ps      +23.5 ps
flat hold, func and shift (fast)               >= +5 ps        +11.2 ps      +11.9 ps
flat skew (slow)                               <= 100 ps       44.1 ps       73.6 ps
=============================================  ==============  ============  ============

R62's power figures come from ``make power-breakdown``'s activity files
of the R62 run, tabled again by scripts/power_table.py at the commit
after e13a31e, and check-power-targets' script gave PASS on every line.
Sign-off figures are runs/signoff.csv (R62). Both levels' die areas
equal release 1.2's (10,505 and 167,454 um2).

Other own checks of R62, all passing: check-idle (standard cells'
idle ratio, 11 resumes at 2 cycles each), check-scan-shift (4 tile and
39 cluster chains), check-reset-x (RTL and final netlist), check-slvt,
check-utilization, channels, pins, check-views, grid-report (drop at
peak and at 1.25 times peak), check-gate-enables (134 gates at 40 ps or
more) and idle-cases-netlist.

3 Bench figures
---------------

On RTL and on the final netlists the back-projection figures (15.44 and
11.23 weights a cycle) and the resume (0 cycles added) equal R58's. The
forward figures are 29.89 lane slots and 22.34 in-window weights a
cycle and 358.0 cycles per 1,000 in-window voxels, against R58's 29.01,
21.69 and 368.9. ``make experiment`` on commit 75083f5's RTL shows why:
with the spine's wake held at 1 (experiments/spine_never_stops.patch)
the figures are R58's exactly; with the spine clock never stopped but
``img_in_ready`` still gated (experiments/spine_clock_free.patch) they
are the new ones. The change comes from the image load's wake cycles
alone (first beat at V2); the lane monitor puts the tiles' share of
cycles without a tube at the batch ends at 2.2% against 5.0%.

4 Hold cause, before and after
------------------------------

``make hold-paths HOLD_STAGE=cts`` with the extraction-rule estimate on
R61's tree database: 6 endpoints under the 10 ps margin and none under
0 (R58: 318 and 93), the worst +6.3 ps at bank 2's ``bank_load_row[5]``
SI; on R61's final layout none under 10 ps. The top's hold buffers are
1,641 (R61) and 2,319 (R62) against R58's 4,838.

5 Gate enables
--------------

``make gate-enables`` on R61 at placement (latency table applied) and
after the tree, against 96 ps (40 ps plus R58's 56 ps routing loss):
every gate added in release 1.3 passes, the least at placement 135.5 ps
(dispatcher port 3 load gate), the spine gate 260.1 ps, the SRAM gates
262.4 ps or more; after the tree 155.7, 314.4 and 193.4 ps. The two
image port gates of release 1.0, whose enables come from the ports
``img_in_valid`` and ``img_out_ready`` through the 375 ps input budget,
miss the 96 ps: 33.1 and 51.4 ps at placement, 25.5 and -30.2 ps after
the tree. On the final layouts every gate meets 40 ps
(check-gate-enables, R61 and R62).

6 Not run
---------

* A clean ``make signoff`` of the commit with the breakdown's unit rule
  fixed, and ``signoff run --release`` on either level.
* check-flat-timing's and the grid report's figures on R62 were taken
  from R62's own checks; doc/integration.rst's clock figures were not
  yet updated from ``make insertion-delays`` on R62.
