.. ----------------------------------------------------------------------
.. r04_spine_drop.rst    Grid-only drop of the spine at floorplan
.. ----------------------------------------------------------------------

R04 Spine drop at floorplan
===========================

The cluster's power grid stage analyses the spine's static drop on the
grid alone, before any standard cell is placed. The SRAMs draw their
full-access power (3.0 mW per 256x64, 5.0 mW per 256x128, 64 mW in all)
and nothing else draws any. Current enters at the bumps, a 50 um
checkerboard of VDD and VSS centred on the die, each bump as eight feed
points 2 um apart along the M9 strap under its 16 um pad. The top's
share of the drop is 2.1% (13.2 mV at 0.63 V).

The first grid reached the SRAMs' M4 supply pins only through the
spine's M5 straps at 8.64 um, about two pairs across each 16.7 um
SRAM, and exceeded the top's share with the SRAMs alone. Straps of the
SRAMs' own on M5 at 2.16 um, joined to the spine's M6, brought the
drop well under it, as listed below.

============================  =====  ===========  ===========
grid                          die    VDD          VSS
============================  =====  ===========  ===========
spine M5 straps only          317    13.0 mV      12.7 mV
                                     (2.06%)      (2.02%)
with SRAM M5 straps           317    8.3 mV       7.8 mV
                                     (1.31%)      (1.24%)
spine M5 straps only          431    13.7 mV      13.9 mV
                                     (2.17%)      (2.21%)
with SRAM M5 straps           431    7.8 mV       9.7 mV
                                     (1.24%)      (1.54%)
============================  =====  ===========  ===========

The 317 um die is that of the planned tile outline, the 431 um die that
of the present tile (R02). The worst point lies at an accumulator SRAM
of bank 2, in the middle of the spine, between bumps. The M8 straps of
the second run on the 431 um die were also given 1 um of spacing, as
the rules ask of straps over 1 um wide, which moved the VSS figure.

On the 440 um die of R09 the same grid gave 8.6 mV (1.37%) on VDD and
7.5 mV (1.19%) on VSS, and on the 435 um die of R19 7.7 mV (1.22%) and
8.0 mV (1.27%). Three lines of feed points along each strap, in place of
one, left the figure unchanged, since the 5 um M9 strap spreads the
current by itself. The standard cells of the spine and the tiles add
to these figures, so
about 0.6 to 0.9% of the top's share is left for them. The figures are
estimates, since they rest on the stated SRAM power, and sign-off's ir
check on the routed cluster with the workload's power is still to run.
