.. ----------------------------------------------------------------------
.. r26_tile_signoff.rst    First full sign-off of the tile
.. ----------------------------------------------------------------------

R26 and R27 Tile sign-off
=========================

The first full sign-off run on the routed tile of the flow at commit
aaa4403 failed four checks: ``structure``, ``ir``, ``gatesim`` and
``record``. Three causes were found and mended before the tile was
built again (R26 placed, R27 routed) and signed off in full.

* Scan stitching had moved each scan output port to its chain's last
  flop, but left the tie cell and the four buffers that synthesis had
  put behind the RTL's constant. Their nets kept the port names, and
  ``structure`` read them as drivers that could fight. The stitching
  script now removes every cell that drives nothing once the port has
  left it (commit c610eea).
* The M5 straps began a whole pitch inside the core, so the rails at
  both core edges ran 7.7 um to a strap. The static drop was 0.59% on
  VDD and 0.49% on VSS against 0.3%. Four strap pairs per lane column,
  the outer ones half a pitch from the column borders, bring the edge
  runs down to 2.9 um (commit 0b1b868).
* The gate-level runs start from random and all-ones states. The result
  arbiter's assertion fired at the first edge, before any reset had
  acted. The assertions of the arbiter, dispatcher, coalescer and
  cluster now start at the first reset (commit 0927ece).

``record`` fails until a run with ``--record`` has written
runs/signoff.csv, which R27's run did.

==================  ======================  ======================
figure              before (aaa4403)        R27 (0b1b868)
==================  ======================  ======================
setup slack (SS)    +20.0 ps                +20.5 ps
hold slack          +10.5 ps                +13.5 ps
static drop VDD     0.591%                  0.292%
static drop VSS     0.486%                  0.297%
gate-level runs     0 of 22                 22 of 22
cell area           5,856 um2               5,876 um2
power at TT         11.26 mW                11.27 mW
verdict             SIGNOFF FAIL            SIGNOFF PASS
==================  ======================  ======================

The end of the R27 report reads::

  PASS  ir           2 of 2 items passed, 1175 s
  PASS  drc          3 of 3 items passed, 1390 s
        note: the deck ran on 36 of the die's 120 windows; --seed draws others
  PASS  gatesim      22 of 22 items passed, 1458 s
  PASS  mutants      2 of 2 items passed, 1562 s
  SIGNOFF PASS torp_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The drop now stands within 3% of its limit, at clock tree leaf buffers
near the middle of the west half. The DRC deck ran on a sample of 36 of
120 windows, as the command draws them. Coverage of the tile's RTL is
99.5% of lines and 97.9% of branches, and 28 of 30 mutants over all
modules and 19 of 20 in control logic were caught. The three survivors
are in event setup (divider and square-root steps) and in the walker's
plane wait.

The tile's run was repeated on the same layout once the testbench had
gained its checks for surviving mutants (commit 149733e), because the
cluster's ``levels`` check found the tile's run older than
``rtl/torp_ijtag_network.sv``. The workload run then drew 11.64 mW
instead of 11.27 mW, and the VSS drop rose to 0.3026% against 0.3%, at
the same clock buffer. Every other check passed. The item stands in
signoff/pending until the M5 straps are widened.
