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
============  ==================================================================
