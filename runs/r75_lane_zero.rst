.. ----------------------------------------------------------------------
.. r75_lane_zero.rst    Release 1.4: masked lanes at 0 and the tile's margin
.. ----------------------------------------------------------------------

R75 to R80 Release 1.4: masked lanes at 0 and the tile's setup margin
=====================================================================

``make signoff`` at 83d1eb9 ended with ``checks failed:
stats-cases-netlist``: the statistics case sustained_identity unloaded
six unknown accumulator words on the final netlists (runs/r69 section
4). These runs change the tile's lane so that a masked slot's weight is
a defined 0, lay both levels out again, and sign them off.

====  ===========  ==============================================================
run   commit       what ran
====  ===========  ==============================================================
R75   f81bdd9      ``make signoff THREADS=8 SIGNOFF_CORES=8``, clean checkout,
                   stopped by hand in the own checks
R76   f81bdd9 +    tile from global route with a setup margin of 30 ps in the
      change       global-route repair, then the cluster's flow (not kept)
R77   f81bdd9 +    tile from detailed route with the routed repair aiming at
      change       30 ps, its views, the cluster's flow, check-flat-timing,
                   stats-cases-netlist, erratum-cases-netlist, check-views
                   and the pictures (the change of e159ddd and eabe7a9)
R78   eabe7a9      ``make signoff THREADS=8 SIGNOFF_CORES=8``, clean checkout
R79   eabe7a9      ``signoff run signoff/torp_tile.toml --release`` on R78's build
R80   eabe7a9      ``signoff run signoff/torp_cluster.toml --release`` on R78's build
====  ===========  ==============================================================

R76 and R77 ran in a second build, copied from R75's at the stage
before the one that changed, with four threads for the tile and six for
the cluster. R78 gave the same stage figures as R77 at both levels,
and final DEF, netlist, SPEF and GDS files equal to R77's byte for
byte.

1 The masked lane (f81bdd9)
---------------------------

A lane of a masked slot held its lateral factor K(iu) at 0 but read
K(iv) and G(g) from the tables at the slot's index fields, which a
masked slot never sets. In four-state simulation those reads are
unknown, and a four-state product of 0 and an unknown is unknown, so
the weight and every sum it entered went unknown. The lane now reads 0
for all three factors of a masked slot (specification 6.1). In two
states the weight was 0 already, so no output moves: the bench's
figures are unchanged (29.59 lane slots, 22.12 in-window weights,
15.48 back-projection weights a cycle, R78's sign-off bench), and the
tile's synthesis gives 34,773 cells against 34,848, the two factor
registers taking the mask as a synchronous clear.

The statistics bench in four states on RTL (the kit's cell models for
the clock gates, ``--no-assert``), case sustained_identity:

::

  83d1eb9  STATS CASE sustained_identity FAIL, 6 of 1032 checks failed in 21861 cycles
  f81bdd9  STATS CASE sustained_identity PASS, 1032 checks in 21861 cycles

On R77's final netlists, which R78 rebuilt with the same stage figures,
``make stats-cases-netlist`` passed all thirteen cases, sustained_identity
included (section 4 gives R78's run).

2 The tile's setup margin (R75 to R77)
--------------------------------------

With the lane change the tile's layout moved. R75 ended the tile at
+19.3 ps at the final stage (R71: +23.2 ps), and the flat timing of
the cluster at +19.8 ps against the +20 ps target of specification
10.5. The flat worst path lies inside the tile, from the third TOF
factor register to the weight multiplier's high partial product
(g_lane[2] of u_tile0), which the tile's repair, aiming at 0 ps, left
as it was. R75's tile
signed off with SIGNOFF PASS (setup +23.9 ps), and every check of the
cluster's sign-off that had finished when R75 was stopped passed.

R76 set a 30 ps margin on the tile's global-route repair: the tile
ended at +45.2 ps, but the cluster's flow, rerun on the new tile views,
ended at +32.9 ps, on a path from bank 6's image SRAM through the
return rotator to tile 4's port register, which the top's repair left
at +37.1 ps at global route. R77 left global route as it was and set
the margin on the repair of the routed tile, so that only the paths
under 30 ps after routing change: the tile ended at +31.6 ps (35 um2
more cell area), the cluster's flow at +58.0 ps, and the flat timing
at +31.7 ps setup, +10.7 ps hold and 67.7 ps skew. Commits e159ddd
and eabe7a9 hold that change.

3 Sign-off (R78 to R80)
-----------------------

::

  R78  SIGNOFF PASS torp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  R78  SIGNOFF PASS torp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  R79  PASS  lock         3 of 3 items passed, 0 s
  R79  PASS  record       24 of 24 items passed, 0 s
  R79  SIGNOFF PASS torp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  R80  PASS  lock         3 of 3 items passed, 0 s
  R80  PASS  record       25 of 25 items passed, 0 s
  R80  SIGNOFF PASS torp_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

R78 wrote both levels' figures to runs/signoff.csv. R79 and R80 ran
side by side on R78's build, with four and eight cores, while R78's
own checks went on, on the checkout of eabe7a9 with R78's
runs/signoff.csv and the row of signoff/pending that commit 9c49c51
holds. The targets of
specification 10.5 against release 1.3 (R63) and R71:

=============================================  ==================  ==============  ==============  ==============
figure                                         target              R63             R71             R78
=============================================  ==================  ==============  ==============  ==============
cluster setup / hold (sign-off)                >= +40 / +5 ps      +68.3 / +10.4   +63.6 / +11.7   +66.4 / +12.1
tile setup / hold (sign-off)                   >= 0 ps             +27.5 / +11.6   +27.5 / +11.6   +35.6 / +12.6
flat setup / hold (check-flat-timing)          >= +20 / +5 ps      +23.5 / +11.9   +23.5 / +10.8   +31.7 / +10.7
flat skew, slow                                <= 83.6 ps          73.6 ps         72.4 ps         67.7 ps
top's standard cells at idle (TT)              <= 4.7 mW           2.752 mW        2.711 mW        2.780 mW
top's standard cells at peak (TT)              <= 18.049 mW        17.549 mW       17.740 mW       17.370 mW
clock gate enables (final)                     >= 40 ps            90.6 ps         109.1 ps        84.4 ps
forward lane slots / in-window weights         release 1.3's       29.89 / 22.34   29.59 / 22.12   29.59 / 22.12
back-projection weights a cycle                release 1.3's       15.44           15.48           15.48
resume after idle, cycles added                release 1.3's       0               0               0
mutants, cluster (all, control)                >= 26 of 30, 14/20  30, 16          30, 16          30, 16
line / branch coverage, cluster                >= 90%              99.5 / 98.6     98.4 / 97.2     98.4 / 97.2
cluster power at peak (sign-off, TT)           stated              228.87 mW       229.82 mW       230.12 mW
top's hold buffers                             <= 2,933            2,319           1,714           1,552
top's own placed cell area                     <= 9,467.0 um2      9,019.8         9,045.2         9,052.9
=============================================  ==================  ==============  ==============  ==============

The bench's forward figures remain the one target missed (runs/r69
section 3); signoff/pending lists them. The tile's sign-off setup path
is now the kernel multiplier's, from the K(iv) register, at +35.6 ps.

4 Own checks (R78)
------------------

R78's own checks passed, and ``make signoff`` ended with ``checks
passed`` and ``signoff finished``. Lines quoted from its log (check-views
printed its port line at both corners and modes):

::

  PASS slvt_total         6.8% SLVT of 367783 cells (LVT 49105, RVT 293534, SLVT 25144), at most 32%
  PASS utilization        58.5% (5883.13 um2 of cells and taps over a core of 10065.10 um2), target 58% within 1.0 points
  PASS ir_VDD_total       17.05 mV, 2.706% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  PASS ir_VSS_total       14.79 mV, 2.348% of 0.63 V at 1.25 times peak with the tile's worst drop, at most 3.0%
  gate enables: 136 gates, worst 84.4 ps at u_spine.u_image_port.u_in_gate.u_cell
  BALANCE clk_core 1746 to 1890 flops, spread 7.6% PASS
  SCAN SHIFT PASS: 39 chains
  RESET X PASS: 2325 checks, no control output unknown after reset
  IDLE POWER PASS: standard cells 3.247 mW idle, 133.945 mW workload, ratio 2.4% against 15%
  RESUME PASS: 11 resumes, first gated edge within 2 and capture within 2 cycles of acceptance
  POWER BREAKDOWN PASS: every cell of the top in one of 16 rows in each of 3 windows, sums within 0.1% of report_power
  PASS top's standard cells at idle                 2.78 mW  at most 4.7
  PASS top's standard cells at peak                17.37 mW  at most 21.82
  PASS top's hold buffers, final                    1552     at most 2933
  PASS top's own placed cell area, final          9052.9 um2 at most 9467.0
  idle-cases-netlist: every case passed
  stats-cases-netlist: every case passed
  short_power_up_reset_late: pass
  erratum-cases-netlist: every case passed
  PASS ports            864 budgeted ports timed at slow in func mode
  PASS ports            864 budgeted ports timed at fast in shift mode
  PASS setup              WNS 31.7 ps, TNS 0.0 ps at slow in func mode
  PASS hold               WNS 10.7 ps, TNS 0.0 ps at fast in func mode
  PASS skew_pair          67.7 ps against 100 ps at slow in func mode

The peak target of specification 10.5 is release 1.3's 17.549 mW plus
0.5 mW, which 17.37 mW meets. The statistics cases on the final
netlists, which failed on R71's, pass:

::

  STATS CASE all_banks_last_retire PASS, 90 checks in 5776 cycles
  STATS CASE merge_one_tile PASS, 8 checks in 5716 cycles
  STATS CASE merge_distinct_words PASS, 53 checks in 3735 cycles
  STATS CASE clear_drained PASS, 45 checks in 12666 cycles
  STATS CASE first_access_core_reset PASS, 42 checks in 12239 cycles
  STATS CASE bist_not_counted PASS, 1043 checks in 12978 cycles
  STATS CASE unmapped_addresses PASS, 12 checks in 4751 cycles
  STATS CASE sustained_identity PASS, 1032 checks in 21861 cycles
  STATS CASE clear_traffic PASS, 21 checks in 21891 cycles
  STATS CASE reset_core_traffic PASS, 1037 checks in 8675 cycles
  STATS CASE reset_cfg_traffic PASS, 8 checks in 10416 cycles
  STATS CASE reset_test_traffic PASS, 7 checks in 9870 cycles
  stats-cases-netlist: every case passed

5 Not run
---------

The idle cases' netlist runs were not probed again for unknown weights
on masked slots, which an earlier run had seen there; the lane change
removes their cause on RTL. The formal proofs of the tile's surviving
mutants 3 and 30 (runs/r44) were not rerun on the changed tile; sign-off
draws the same two survivors in rtl/torp_tile_setup.sv, which the
change does not touch. The ECO configuration was not run.

The pictures under doc/images (``make pictures``) were made from R77's
final layouts, whose DEF files equal R78's byte for byte; the
floorplan picture, which had found no room for a label on R71's
layout, was made on this layout.
