.. ----------------------------------------------------------------------
.. r52_release.rst    Clean sign-off and release runs on the final bench
.. ----------------------------------------------------------------------

R52 and R53 Clean sign-off and release runs on the final bench
==============================================================

``make signoff`` ran once on a clean checkout of commit 0a41a2a with an
empty build folder, at eight layout threads and six sign-off cores. The
RTL, the constraints and the layout flow are those of release 1.0. The
commit holds the testbench of runs/r51 (the walker's bound, the directed
core reset case and the resume figure at the ports), which the recorded
runs write to runs/signoff.csv. The own checks ran beside the cluster's
sign-off run on the same layouts. The tile's release run followed once
the tile's recorded run had written its record, beside the cluster's
recorded run.

A first ``make signoff`` of commit 8e81b71 was stopped after the tile's
recorded run, which failed its design check on the testbench of that
commit::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/torp_cluster_tb.sv:2539 bind torp_tile

The bench's resume figure was then kept to the ports (runs/r51 section
3, review row R36) and the whole target was started again from an empty
build folder.

1 Layouts
---------

Every stage figure of both levels equals that of R46 and R47, so the
layouts are those of release 1.0.

.. code-block:: text

   stage final: setup WNS 16.8 ps (slow), hold WNS 13.9 ps (fast)      (tile, R52)
   stage detail_place: setup WNS 31.9 ps (slow), hold WNS 3.7 ps (fast), 76033 instances
   stage final: setup WNS 19.2 ps (slow), hold WNS 11.3 ps (fast)      (cluster, R53)

2 Sign-off of the tile
----------------------

The recorded run ended with SIGNOFF PASS (26 checks passed, 22 figures
written). The release run ended with SIGNOFF PASS in 52 min 46 s, its
record check passing on every figure.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
         control 100 % (at least 70), 20 of 20 caught
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS torp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The table compares the tile's sign-off figures with those of R46.

==============================  ================  ================
figure                          R46               R52
==============================  ================  ================
setup / hold slack              +21.8 / +13.2 ps  +21.8 / +13.2 ps
power at peak (TT)              15.23 mW          15.23 mW
static drop, VDD / VSS          0.144% / 0.139%   0.144% / 0.139%
lines / branches covered        99.5% / 97.9%     99.5% / 97.9%
mutants, all / control          28 of 30, 19/20   28 of 30, 20/20
bench idle_resume_cycles        -1                0
==============================  ================  ================

Mutant 103 is now caught by the registers run. The two survivors, 3 and
30, are those proved equivalent in runs/r44.

3 Own checks
------------

Every own check passed on these layouts (``checks passed``). The idle
run now enables each tile alone, so the resume monitor on the final
netlists saw every tile woken from a stopped clock.

.. code-block:: text

   PASS skew_pair          47.0 ps against 100 ps at slow in func mode
   PASS skew_pair          30.1 ps against 100 ps at fast in func mode
   PASS setup              WNS 16.8 ps, TNS 0.0 ps at slow in func mode
   PASS hold               WNS 11.3 ps, TNS 0.0 ps at fast in func mode
   IDLE POWER PASS: standard cells 9.758 mW idle, 142.373 mW workload, ratio 6.9% against 15%
   RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
   PASS ir_VDD_total       14.95 mV, 2.374% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   PASS ir_VSS_total       14.67 mV, 2.329% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   SCAN SHIFT PASS: 39 chains
   RESET X PASS: 2325 checks, no control output unknown after reset

The views were read back at the slow and fast corners in both modes
with every budgeted port timed.

4 Sign-off of the cluster
-------------------------

The recorded run ended with SIGNOFF PASS (28 checks passed, record
written), and the whole target took 2 h 47 min. Its figures equal
those of R47 but for the bench's resume figure.

.. code-block:: text

   clocks port_skew/func/SS/clk_core 0.026455 ns (at most 0.04685)
   ir drop/VDD 1.3904 % (at most 2.1), drop/VSS 1.5866 % (at most 2.1)
   power total 263.6 mW on the run test=workload, mode func, corner TT
   mutants all 100 %, 30 of 30 caught; control 80 %, 16 of 20 caught (1 others proved equivalent)
   levels torp_tile build/signoff/torp_tile/report.json says PASS
   SIGNOFF PASS torp_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          R47               R53
==============================  ================  ================
setup / hold slack              +40.2 / +11.4 ps  +40.2 / +11.4 ps
port skew (clk_core, slow)      26.5 ps           26.5 ps
power at peak (TT)              263.6 mW          263.6 mW
static drop, VDD / VSS          1.39% / 1.59%     1.39% / 1.59%
lines / branches covered        99.5% / 98.5%     99.5% / 98.5%
mutants, all / control          30/30, 16 of 20   30/30, 16 of 20
bench idle_resume_cycles        -1                0
==============================  ================  ================

The cluster's four control survivors, 93, 95, 96 and 101, are those
proved equivalent in runs/r44. The cluster's release run was started
once R53 had written its record, alone on the machine at 14 cores, and
ended with SIGNOFF PASS in 56 min 3 s, its record check passing on
every figure that R53 recorded.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS torp_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own grid report of the checks ran before the cluster's power check
had ended, and wrote doc/grid_report.rst without its comparison with
sign-off. Run again after R53 from the same figures, it gave the
committed document unchanged.

5 Continuous integration
------------------------

``.ci/run`` on a fresh clone of commit 37d3644 with an empty home
folder passed in 22 min 8 s (rc 0): lock, design, bench, coverage and
mutants of both levels, the tile's flow through placement with
check-floorplan and its bad input, and the early runs.
