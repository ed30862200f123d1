.. ----------------------------------------------------------------------
.. table.rst    Layout runs of the tile and the cluster
.. ----------------------------------------------------------------------

Runs
====

Each row below is one run of the layout flow. Slacks are the flow's own
figures at the slow corner (setup) and the fast corner (hold), with
5% derates, 30 ps of setup and 8 ps of hold uncertainty, on estimated
wires up to global route and on extracted wires after detailed route.
They are not sign-off figures. Area is the flow's cell area, macros
included at the top, and cells count placed instances without fill,
decap and taps. Overflow is that of global route, where the router
wrote no congestion report.

=====  ==========  =======  =======  ============  ========  ==========  ========  ========  =====  =========  =======
run    date        commit   level    stage         WNS (ps)  TNS (ps)    hold WNS  overflow  DRC    area um2   cells
=====  ==========  =======  =======  ============  ========  ==========  ========  ========  =====  =========  =======
R01    2026-12-22  da8b966  tile     synthesis     n/a       n/a         n/a       n/a       n/a    5096       35340
R02    2026-12-22  cae5d5f  tile     detail place  -30.2     -373.7      -16.5     n/a       n/a    5826       37404
R03    2026-12-22  cae5d5f  tile     final         +14.7     0.0         +12.8     0         0      5995       38825
R04    2026-12-22  22bd062  cluster  floorplan     n/a       n/a         n/a       n/a       n/a    n/a        n/a
R05    2026-12-22  cae5d5f  cluster  detail place  -154.0    -15888.7    -7.7      n/a       n/a    119015     53707
R06    2026-12-22  cae5d5f  cluster  final         +4.5      0.0         +13.9     0         0      120448     69495
R07    2026-12-22  1500c44  tile     detail place  -39.0     -932.3      -16.5     n/a       n/a    6086       39169
R08    2026-12-22  1500c44  tile     final         +24.5     0.0         +12.1     0         0      6258       40653
R09    2026-12-22  1500c44  cluster  detail place  -295.3    -34887.7    -7.7      n/a       n/a    123382     53757
R10    2026-12-22  1500c44  cluster  final         +25.8     0.0         +10.9     0         0      125292     74179
R11    2026-12-22  f2ca724  tile     detail place  -17.9     -342.8      -8.5      n/a       n/a    6181       39928
R12    2026-12-22  f2ca724  tile     final         +24.9     0.0         +12.1     0         0      6327       41163
R13    2026-12-22  b392c93  tile     detail place  -34.2     -570.4      -8.6      n/a       n/a    5939       37921
R14    2026-12-22  b392c93  tile     final         +26.4     0.0         +10.1     0         0      6051       38673
R15    2026-12-22  b392c93  cluster  detail place  -137.3    -18885.1    -0.9      n/a       n/a    120749     54271
R16    2026-12-22  b392c93  cluster  final         +28.8     0.0         +14.8     0         0      122021     67212
R17    2026-12-22  28f44b1  tile     detail place  -30.5     -295.5      -8.5      n/a       n/a    5993       38513
R18    2026-12-22  28f44b1  tile     final         +28.0     0.0         +10.1     0         0      6143       39581
R19    2026-12-22  28f44b1  cluster  detail place  -113.7    -3995.2     -1.0      n/a       n/a    122267     59505
R20    2026-12-22  28f44b1  cluster  final         +6.2      0.0         +12.7     0         0      123333     71476
R21    2026-12-22  ad693ff  tile     detail place  -27.8     -501.8      -8.5      n/a       n/a    6034       39636
R22    2026-12-22  ad693ff  tile     final         +18.9     0.0         +11.7     0         0      6190       40920
R23    2026-12-22  ad693ff  cluster  detail place  -118.8    -8036.1     -0.9      n/a       n/a    123190     59257
R24    2026-12-22  ad693ff  cluster  final         -6.6      -19.5       +14.1     0         0      124432     72729
R25    2026-12-22  a4c0c2e  cluster  detail place  -45.9     -205.0      -0.9      n/a       n/a    n/a        n/a
R26    2026-12-22  0b1b868  tile     detail place  +15.5     0.0         -8.3      n/a       n/a    5783       37245
R27    2026-12-22  0b1b868  tile     final         +16.6     0.0         +13.6     0         0      5919       38491
R28    2026-12-22  d8fdf1a  cluster  detail place  -94.9     -8506.6     +5.1      n/a       n/a    113111     58354
R29    2026-12-22  d8fdf1a  cluster  final         +1.7      0.0         +10.8     0         0      115421     80019
R30    2026-12-22  63d21cb  cluster  detail place  -396.6    -11235.0    +5.8      n/a       n/a    113106     58451
R31    2026-12-22  63d21cb  cluster  final         +8.2      0.0         +10.2     0         0      115748     87134
R32    2026-12-22  4f1a103  cluster  final         +11.9     0.0         +10.4     0         0      115785     87165
R33    2026-12-22  b648e19  tile     detail place  +18.8     0.0         -4.9      n/a       n/a    5783       37175
R34    2026-12-22  b648e19  tile     final         +18.2     0.0         +13.9     0         0      5921       38406
R35    2026-12-22  b648e19  cluster  detail place  -5.7      -7.6        +3.7      n/a       n/a    111519     58407
R36    2026-12-22  b648e19  cluster  final         +2.1      0.0         +10.3     0         0      114000     85225
R37    2026-12-22  042feb3  cluster  final         +12.3     0.0         +11.4     0         0      112705     71541
R38    2026-12-23  2df03cd  cluster  detail place  +26.9     0.0         +3.6      n/a       n/a    111574     59374
R39    2026-12-23  2df03cd  cluster  final         +37.8     0.0         +11.1     0         0      112135     64077
R40    2026-12-23  310e118  tile     final         +16.8     0.0         +13.9     0         0      5920       38377
R41    2026-12-23  310e118  cluster  detail place  +31.9     0.0         +3.7      n/a       n/a    111683     60371
R42    2026-12-23  310e118  cluster  final         +19.2     0.0         +11.3     0         0      112119     64142
R46    2026-12-23  543efa1  tile     final         +16.8     0.0         +13.9     0         0      5920       38377
R47    2026-12-23  543efa1  cluster  final         +19.2     0.0         +11.3     0         0      112119     64142
R54    2026-12-24  991f47d  tile     detail place  +16.2     0.0         -7.6      n/a       n/a    5711       36969
R55    2026-12-24  85be9eb  tile     final         +24.2     0.0         +10.2     0         0      5817       37722
R56    2026-12-24  85be9eb  cluster  detail place  -37.1     -37.1       +3.7      n/a       n/a    111589     59489
R56    2026-12-24  85be9eb  cluster  final         +57.5     0.0         +10.6     3         0      112030     63259
R57    2026-12-24  2db4dd8  tile     detail place  +15.6     0.0         -7.3      n/a       n/a    5712       37025
R57    2026-12-24  2db4dd8  tile     final         +23.2     0.0         +11.9     0         0      5850       38223
R58    2026-12-24  2db4dd8  cluster  detail place  +6.7      0.0         +3.6      n/a       n/a    110206     59666
R58    2026-12-24  2db4dd8  cluster  final         +6.0      0.0         +10.5     2         0      110816     65428
R61    2026-12-24  75083f5  cluster  detail place  +26.5     0.0         +3.9      n/a       n/a    109990     n/a
R61    2026-12-24  75083f5  cluster  final         +61.0     0.0         +11.2     n/a       0      110341     n/a
R62    2026-12-24  e13a31e  cluster  detail place  +46.5     0.0         +3.9      n/a       n/a    110035     n/a
R62    2026-12-24  e13a31e  cluster  final         +62.7     0.0         +12.2     n/a       0      110368     n/a
R63    2026-12-24  3a61ef1  tile     detail place  +15.6     0.0         -7.3      n/a       n/a    5712       37025
R63    2026-12-24  3a61ef1  tile     final         +23.2     0.0         +11.9     0         0      5850       38223
R63    2026-12-24  3a61ef1  cluster  detail place  +46.5     0.0         +3.9      n/a       n/a    110035     n/a
R63    2026-12-24  3a61ef1  cluster  final         +62.7     0.0         +12.2     n/a       0      110368     n/a
R66    2026-12-24  9fca0a8  cluster  ECO final     +42.3     0.0         +10.2     n/a       0      110482     n/a
R75    2026-12-26  f81bdd9  tile     detail place  +15.6     0.0         -5.3      n/a       n/a    5723       38520
R75    2026-12-26  f81bdd9  tile     final         +19.3     0.0         +10.2     n/a       0      5848       37943
R75    2026-12-26  f81bdd9  cluster  detail place  +48.3     0.0         +3.6      n/a       n/a    110171     n/a
R75    2026-12-26  f81bdd9  cluster  final         +50.3     0.0         +11.3     n/a       0      110507     n/a
R76    2026-12-26  f81bdd9  tile     final         +45.2     0.0         +10.4     n/a       0      5853       n/a
R76    2026-12-26  f81bdd9  cluster  final         +32.9     0.0         +11.0     n/a       n/a    n/a        n/a
R77    2026-12-26  f81bdd9  tile     final         +31.6     0.0         +12.8     n/a       0      5883       38415
R77    2026-12-26  f81bdd9  cluster  final         +58.0     0.0         +10.7     n/a       0      110401     n/a
R78    2026-12-26  eabe7a9  tile     detail place  +15.6     0.0         -5.3      n/a       n/a    5723       38520
R78    2026-12-26  eabe7a9  tile     final         +31.6     0.0         +12.8     n/a       0      5883       38415
R78    2026-12-26  eabe7a9  cluster  detail place  +42.1     0.0         +3.6      n/a       n/a    110123     n/a
R78    2026-12-26  eabe7a9  cluster  final         +58.0     0.0         +10.7     n/a       0      110401     n/a
R67    2026-12-24  a3f150d  cluster  ECO final     +42.3     0.0         +10.2     n/a       0      110482     n/a
R68    2026-12-24  dc1b545  cluster  ECO final     +25.5     0.0         +10.2     n/a       0      n/a        n/a
=====  ==========  =======  =======  ============  ========  ==========  ========  ========  =====  =========  =======

The records below give the causes and decisions.

============  ==================================================================
record        runs
============  ==================================================================
R01           ``r01_tile_lanes.rst``: tile cell counts by unit at 3, 4 and 5 lanes
R02, R03      ``r02_tile_first_layout.rst``: first layout of the tile
R04           ``r04_spine_drop.rst``: grid-only drop of the spine at floorplan
R05, R06      ``r05_cluster_first_layout.rst``: first layout of the cluster
R07 to R10    the same flow on a later revision of the tile RTL (7786 flops),
              with the outline 101.20 x 121.50 um and the die 440.2 um
R11, R12      ``r02_tile_first_layout.rst`` section 4: port buffers added, and
              the tile's sign-off timing
R13 to R16    ``r05_cluster_first_layout.rst`` section 5: chains ordered by
              clock gate, and the cluster's sign-off timing
R17 to R20    ``r05_cluster_first_layout.rst`` section 6: SRAM clocks through
              buffers of their own
R25           ``r25_spine_registers.rst``: spine inputs registered at each bank
R21 to R24    ``r05_cluster_first_layout.rst`` section 7: tile views with scan
              arcs, on a later revision of the spine RTL
R26, R27      ``r26_tile_signoff.rst``: first full sign-off of the tile, and
              the fixes that took it to SIGNOFF PASS
R28 to R32    ``r28_cluster_signoff.rst``: first full sign-off of the
              cluster, and the run that followed it
R33 to R36    ``r33_grid.rst``: tile grid at eight strap pairs a column and
              the cluster's M9 mesh, judged at peak power
R34 to R39    ``r34_outline_cells.rst``: tile outline at 58%, and the cells
              that each layout stage adds at the top
R37           ``r34_outline_cells.rst`` section 2: global route without the
              router's crosstalk sharpening, from R36's tree
R38, R39      ``r35_clocks_placement.rst``: the cluster's own tree and
              regions, built from a clean checkout of 2df03cd
R40 to R42    ``r40_signoff.rst``: ``make signoff`` from a clean checkout
              of 310e118, with the tile's M6 at 4.32 um and the port
              buffers kept
R43           ``r43_reset_erratum.rst``: the reset_core failures at 0.937 ns,
              traced to the testbench's bookkeeping (no layout run)
R44           ``r44_formal.rst``: formal grant bound and the surviving
              mutants' proofs (no layout run)
R45           ``r45_flat_skew.rst``: the flat check's skew over register
              pairs from nominal clock arrivals, on a rebuild of R40, R42
R46, R47      ``r46_release.rst``: ``make signoff`` from a clean checkout
              of 543efa1 and the release runs of both levels
R48           ``r48_lane_losses.rst``: the sustained forward run's tile
              cycles by class, against the word share and slot rotation
              bounds (no layout run)
R49           ``r49_lane_recovery.rst``: lane slots lost in sustained forward
              projection and the changes that recover them, on patched
              copies in simulation (no layout run)
R50           ``r50_fairness_banks.rst``: the grant bound proved on every
              bank (no layout run)
R51           ``r51_bench_cases.rst``: the walker's bound on planes outside
              the TOF window, the directed core reset case and the resume
              figure (no layout run)
R52, R53      ``r52_release.rst``: ``make signoff`` from a clean checkout
              of 0a41a2a on the final testbench, and the release runs
R54           ``r54_weights_at_read.rst``: release 1.1 (forward weights
              formed during the read) on RTL, seeds 1 to 8 of both
              releases, the rotation bound again, the named paths at
              placement and routing, mutants and cells
R55, R56      ``r55_release11.rst``: ``make signoff`` of release 1.1 from a
              clean checkout with the lock check run, and the release runs
R57, R58      ``r57_release12.rst``: release 1.2, the tile outline derived
              from release 1.1's netlist; ``make signoff`` from a clean
              checkout of 2db4dd8 with the lock check run, the release
              runs, the worst drop's place and the top's cells by step
R59           ``r59_power_baseline.rst``: the top's power on R58's layouts
              by group, unit and window, and the SRAMs' by window
R60           ``r60_hold_cause.rst``: the top's hold misses at global route
              traced to the wire estimate, and the named gate enable report
R61, R62      ``r61_release13.rst``: ``make signoff`` of the clock-gated top
              at 75083f5 and e13a31e, the idle cause in the rotators, the
              release 1.3 targets, hold paths and gate enables
R63 to R65    ``r63_release13.rst``: release 1.3's clean ``make signoff`` at
              3a61ef1 and both release runs, the flat skew's cause and
              the image port gates' enable margins
R66           ``r66_eco_layout.rst``: the statistics ECO on release 1.3's
              routed top, its cells, faults found and new path timing
R67, R68      ``r67_eco_signoff.rst``: the ECO layouts at sign-off and in
              flat timing, the new cells' names, the counters' clock
R69 to R74    ``r69_release14.rst``: release 1.4 by a full run of the top,
              the statistics alone (R69), the reset tree's random start
              (R70), ``make signoff`` at 376b63d (R71), both release runs
              and the own checks changed after R71
R75 to R80    ``r75_lane_zero.rst``: masked tile lanes at 0 (f81bdd9), the
              tile's setup margin on its routed repair (R76, R77 in a
              second build from a working copy), ``make signoff`` at
              eabe7a9 (R78) and both release runs
============  ==================================================================
