.. ----------------------------------------------------------------------
.. r50_fairness_banks.rst    Grant bound proved on every bank
.. ----------------------------------------------------------------------

R50 Grant bound on every bank
=============================

The two-rotation grant bound of specification 7.4 was proved on bank 0
alone (R44). Each bank's slot counter starts from its own bank number,
so the rotation that a bank sees, and the tile that it serves first
after reset, differ from bank to bank. ``make formal-fairness`` now runs
the same proof for ``BANK`` = 0 to 7 (no layout run, outside CI).

1 Method
--------

The proof script is copied for each bank with the bank's parameter set
on both the bank unit and the wrapper, and with every path made
absolute. The wrapper gained one assertion: in the cycle after a reset
cycle, ``request_select`` equals the wrapper's ``BANK``. The bank unit
is elaborated apart from the wrapper, so without it a bank parameter
that did not reach the unit would leave every run proving bank 0. A
copy whose unit was elaborated with ``BANK`` = 3 under a wrapper with
``BANK`` = 5 fails that assertion in step 1 of a four-cycle bounded
run::

  FAIL 2 0
  failed assertion torp_bank_fairness._witness_.check_18 at torp_bank_fairness.sv:165.7-165.43 step 1

2 Results
---------

``make formal-fairness FAIRNESS_PARALLEL=2`` ran two banks at a time,
each with its three tasks in parallel, and took 16 min 25 s. Every
task of every bank passed. The times below are wall-clock seconds of
each task.

======  ==================  ============  ============
bank    bounded, 48 cycles  PDR           cover
======  ==================  ============  ============
0       PASS, 154           PASS, 216     PASS, 236
1       PASS, 140           PASS, 202     PASS, 223
2       PASS, 177           PASS, 279     PASS, 298
3       PASS, 170           PASS, 232     PASS, 254
4       PASS, 149           PASS, 196     PASS, 216
5       PASS, 160           PASS, 235     PASS, 252
6       PASS, 154           PASS, 206     PASS, 222
7       PASS, 167           PASS, 236     PASS, 183
======  ==================  ============  ============

``make formal-fairness-bad`` now runs the copy without the urgent rule
(``tests/cases/fairness_no_urgent.patch``) on bank 5. Both tasks fail
on the wait bound, as they must::

  fairness bank 5 bmc: FAIL, 4 s of processor time
  fairness bank 5 prove: FAIL, 13 s of processor time
  failed assertion torp_bank_fairness._witness_.check_169 at torp_bank_fairness.sv:206.7-206.44 step 23
  failed assertion torp_bank_fairness._witness_.check_160 at torp_bank_fairness.sv:206.7-206.44 step 34

3 Not covered
-------------

The proofs hold each bank alone with free requests. That a tile with a
queued contribution keeps ``tiles_busy`` high, which opens the window
of the wait count, is taken from specification 6.3 and 7.7 and not
proved at the cluster.
