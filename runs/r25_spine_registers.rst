.. ----------------------------------------------------------------------
.. r25_spine_registers.rst    Spine paths registered at each bank
.. ----------------------------------------------------------------------

R25 Spine inputs registered at each bank
========================================

After detailed placement of R23 the cluster missed setup by 118.8 ps,
and an earlier placement of the same spine by 200.2 ps (TNS -50.4 ns).
The worst paths crossed the spine in one cycle: the coalescer's head
pointer through the retire add and write mux into the accumulator
SRAM, the image port's load beat to the far bank, the BIST command to
the far bank's compare, and ``tiles_busy`` into every bank's grant.

Commit a4c0c2e holds the retire row and addend in registers, rotates
each load beat before it leaves the image port, and registers the image
port, BIST and ``tiles_busy`` inputs at each bank. The read path of the
forward projection keeps its five cycles. A BIST run now takes 2,562
cycles. The run was made from synthesis to detailed placement in a
private build folder with the tile views of R22.

==============  ==========  ========
figure          before      R25
==============  ==========  ========
placed WNS      -200.2 ps   -45.9 ps
placed TNS      -50,428 ps  -205 ps
placed hold     n/a         -0.9 ps
top cells       39,961      46,519
==============  ==========  ========

The worst path left is from ``u_tile7`` to the ``scan_out[28]`` port.
The worst spine paths are the BIST select into bank 6's image SRAM
(-35 ps), ``img_out_data`` to its port (-17 ps) and the retire merge
into the accumulator SRAM (-3.6 ps). The cluster was not routed on this
RTL, and the shared build of the cluster still holds the layout of R24.
