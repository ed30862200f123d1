.. ----------------------------------------------------------------------
.. r46_release.rst    Clean sign-off and release runs of release 1.0
.. ----------------------------------------------------------------------

R46 and R47 Clean sign-off and release runs
===========================================

``make signoff`` ran once on a clean checkout of commit 543efa1 with an
empty build folder, at eight layout threads and four sign-off cores. The
RTL, the constraints and the layout flow are those of release 1.0. The
commit adds the testbench fixes of runs/r43, the flat check's skew over
register pairs (runs/r45), and the tile tree stage without its unused
enable flop move and SRAM clock hang, which left the tile's final DEF,
netlist, parasitics and GDS byte for byte the same. The own checks ran
beside the cluster's sign-off run on the same layouts. The release runs
(``signoff run --release``) followed on those layouts, each after the
level's recorded run had written runs/signoff.csv.

1 Layouts
---------

Every stage figure of both levels equals that of R40 to R42, so the
layouts are those of release 1.0.

.. code-block:: text

   stage final: setup WNS 16.8 ps (slow), hold WNS 13.9 ps (fast)      (tile, R46)
   stage detail_place: setup WNS 31.9 ps (slow), hold WNS 3.7 ps (fast), 76033 instances
   stage final: setup WNS 19.2 ps (slow), hold WNS 11.3 ps (fast)      (cluster, R47)

2 Sign-off of the tile
----------------------

The recorded run ended with SIGNOFF PASS (26 checks passed, record
written). The release run ended with SIGNOFF PASS, its record check
within 2% of every recorded figure.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS torp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

A first release run of the tile, started beside the recorded run,
failed only its record check, since it compared with the figures of
R40 before the recorded run had written the new ones.

.. code-block:: text

   fail bench_idle_resume_cycles: -1, recorded as 0 (within 0)
   fail power_mw: 15.234, recorded as 14.711 (within 0.294)

Both figures moved with the testbench's period of 0.937 ns. The workload
window moved by 3 and 5 ns, and the tile's power over it rose by 3.6%.
The idle figure is a single tube's latency after idle less its latency
with the clocks forced on.

The table compares the tile's sign-off figures with those of R40.

==============================  ================  ================
figure                          R40               R46
==============================  ================  ================
setup / hold slack              +21.8 / +13.2 ps  +21.8 / +13.2 ps
power at peak (TT)              14.71 mW          15.23 mW
static drop, VDD / VSS          0.140% / 0.135%   0.144% / 0.139%
lines / branches covered        99.5% / 97.9%     99.5% / 97.9%
mutants, all / control          28 of 30, 19/20   28 of 30, 19/20
==============================  ================  ================

3 Own checks
------------

Every own check passed on these layouts. The flat check's skew is that
of runs/r45 section 7.

.. code-block:: text

   PASS skew_pair          47.0 ps against 100 ps at slow in func mode
   PASS skew_pair          30.1 ps against 100 ps at fast in func mode
   PASS setup              WNS 167.2 ps, TNS 0.0 ps at slow in shift mode
   IDLE POWER PASS: standard cells 9.758 mW idle, 142.373 mW workload, ratio 6.9% against 15%
   RESUME PASS: 3 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
   PASS ir_VDD_total       14.95 mV, 2.374% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   PASS ir_VSS_total       14.67 mV, 2.329% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
   SCAN SHIFT PASS: 39 chains
   RESET X PASS: 2325 checks, no control output unknown after reset

The views were read back at the slow and fast corners in both modes,
with every budgeted port timed (864 ports).

4 Sign-off of the cluster
-------------------------

The recorded run ended with SIGNOFF PASS (28 checks passed, record
written). Its figures equal those of R42 but for the bench and power
figures that the period moved.

.. code-block:: text

   clocks port_skew/func/SS/clk_core 0.026455 ns (at most 0.04685)
   ir drop/VDD 1.3904 % (at most 2.1), drop/VSS 1.5866 % (at most 2.1)
   power total 263.6 mW on the run test=workload, mode func, corner TT
   mutants all 100 %, 30 of 30 caught; control 80 %, 16 of 20 caught
   SIGNOFF PASS torp_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release run started a minute after the recorded run, to fit the
time left, and read runs/signoff.csv at its end. It ended first, so it
compared with the figures of R42 and failed on one of them. Every other
check passed under the release bars.

.. code-block:: text

   FAIL  record       24 of 25 items passed, 0 s
           fail bench_idle_resume_cycles: -1, recorded as 0 (within 0)
   SIGNOFF FAIL torp_cluster (not signed off): 28 passed; failed: record

Against the figures that R47 recorded, the bench's figure is -1, the
same as the release run's, but the release run was not repeated, so
the cluster is not release-signed. A repeat takes about three hours.

==============================  ================  ================
figure                          R42               R47
==============================  ================  ================
setup / hold slack              +40.2 / +11.4 ps  +40.2 / +11.4 ps
port skew (clk_core, slow)      26.5 ps           26.5 ps
power at peak (TT)              259.3 mW          263.6 mW
static drop, VDD / VSS          1.39% / 1.58%     1.39% / 1.59%
lines / branches covered        99.5% / 98.5%     99.5% / 98.5%
mutants, all / control          30/30, 16 of 20   30/30, 16 of 20
==============================  ================  ================

5 Not run
---------

The cluster's release run against the new record, and a repeat of the
whole ``make signoff`` after the documents that followed it, which
change no design, flow, constraint or testbench file.
