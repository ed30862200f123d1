.. ----------------------------------------------------------------------
.. r44_formal.rst    Formal grant bound and surviving mutants
.. ----------------------------------------------------------------------

R44 Formal proofs of the grant bound and of the surviving mutants
=================================================================

Two rules were held only by the RTL's own assertion or by proofs kept
outside the repository: the two-rotation grant bound of the
specification, section 7.4, and the equivalence of six surviving
mutants. Both now have proofs under ``formal/`` that ``make formal``
runs with the installed formal tools (the Yosys SystemVerilog frontend,
SymbiYosys with Yices, and ABC's PDR). They run outside CI.

1 Grant bound
-------------

``formal/torp_bank_fairness.sv`` wraps the bank unit (``torp_bank``
with its coalescer and slot counter, ``BANK`` = 0) and keeps one counter
per tile. A tile's counter runs from its first refused slot until its
next granted one, and is asserted never to pass 16 cycles, which is two
rotations. A grant decided in cycle d belongs to the tile whose word the
bank takes in cycle d+4, as ``request_select`` names it then, and a
second assertion holds ``request_select`` to one step down a cycle, so
that each tile owns its slot once a rotation. The bank's own assertions
are not read, so the bound stands on the wrapper alone.

The wrapper constrains the inputs as follows.

=================================  ==========================================
input                              constraint and reason
=================================  ==========================================
``rst_n``                          low in the first cycle, free afterwards
``scan_en``                        0, since no grant is used in scan shift
request, image port, BIST inputs   free
``back_mode``, ``tiles_busy``      free; a wait counts only while both have
                                   been high for two cycles, which holds while
                                   a tile has a contribution queued (6.3, 7.7)
=================================  ==========================================

The bank takes a word only in a slot that it granted, so free request
inputs also cover tiles that skip a granted slot. SRAM read data is left
free. The clock gates are read as the behavioural cell model of the
bench and turned into register enables, and the script checks that no
latch is left and that every register is clocked by ``clk_core``.

``make formal-fairness`` ran these tasks in parallel and took 2 min
36 s.

==================  ==========  =========  =========  ===============================
task                result      clock      processor  note
==================  ==========  =========  =========  ===============================
bounded, 48 cycles  PASS        152 s      251 s      smtbmc, Yices
PDR                 PASS        81 s       100 s      ABC
cover               PASS        19 s       21 s       every tile reaches a 16-cycle
                                                      wait, in cycles 22 to 29
==================  ==========  =========  =========  ===============================

``make formal-fairness-bad`` applies ``tests/cases/fairness_no_urgent.patch``,
which drops the urgent rule from the coalescer, to a copy of the RTL.
Both tasks then fail::

  fairness bmc: FAIL, 5 s of processor time
  fairness prove: FAIL, 13 s of processor time
  failed assertion torp_bank_fairness._witness_.check_172 at torp_bank_fairness.sv:193.7-193.44 step 23
  failed assertion torp_bank_fairness._witness_.check_166 at torp_bank_fairness.sv:193.7-193.44 step 33

In the bounded trace tile 7 is refused in cycles 6, 14 and 22 while
other flagged tiles take the entries, and its wait reaches 17 cycles.

2 Surviving mutants
-------------------

Sign-off's mutant check was run on both levels (``--only mutants``,
-j 3): 428 s on the tile and 894 s on the cluster. It lists mutants 3,
30 and 103 of the tile's draw and 93, 95, 96 and 101 of the cluster's.
Each of the cluster's four sits in the setup unit of one tile. Each
change was read from the mutated netlist and written as a patch under
``tests/cases/mutants/``.

``formal/mutant_proof.sh`` builds a miter of the released tile and a
patched copy, both started from one power-up state with the tile's
reset register low, and asserts all tile outputs equal in every cycle.
Registers of the same name are shared by the two tiles
(``formal/pair_registers.py``), and the next value of each is asserted
equal in both, which is the induction's correspondence. The registers
that a mutant changes stay apart, tied by the invariants in
``formal/torp_tile_miter.sv``. Event inputs follow the handshake rule of
section 6.3, and every other input is free, table writes included.

=======  ===================================  ==========  ===========  =========
mutant   registers apart                      bounded 48  induction 4  processor
=======  ===================================  ==========  ===========  =========
3        quotient_bit_v, square_v             PASS        PASS         156 s
30       quotient_bit_u, square_u             PASS        PASS         128 s
93       end_m                                PASS        PASS         111 s
95       empty                                PASS        PASS         115 s
96       tube_offset_v, walker offset_v       PASS        PASS         193 s
101      magnitude                            PASS        PASS         207 s
=======  ===================================  ==========  ===========  =========

``make formal-mutants`` took 12 min 46 s, nearly all of it in the
bounded runs. Mutants 3 and 30 leave a
stale quotient bit in the first divider step, which adds one to the
square, and that difference is shifted out of the 25-bit register by
the square step. The other four load a register in more cycles than the
released RTL, from terms that hold still until the walker takes the
tube. A first miter that kept the two tiles' registers separate needed
20 minutes of PDR for mutant 30 on the setup unit alone.

Mutant 103 is not equivalent. ``make formal-mutants-bad`` runs its miter
(9 min 7 s, the bounded run to 72 cycles), which finds the two walkers
apart in cycle 67::

  mutant 103 bmc: FAIL, 554 s of processor time
  failed assertion torp_tile_miter._witness_.assert_pair_registers_next_342_u_gold_u_walker_plane_state at  step 67

There the walker stands in its write step on a plane outside the window
with a record still pending. The released walker moves on and the
mutant waits. The
registers run of the bench shows it at the cluster's ports: the burst of
three late TOF window tubes on tile 0 takes 1,097 cycles against
1,065. The sustained forward and workload runs print the same figures
with and without it, which is why only a bench that compares tiles
caught it.

3 Open points
-------------

* The grant bound was proved for bank 0. ``BANK`` sets only the slot
  counter's reset value, which renames the tiles.
* The bound is a property of one bank. That a tile with a contribution
  queued keeps the cluster busy in back-projection mode is the
  specification's rule and is not proved here.
* The mutant patches were written from sign-off's mutated netlist by
  reading it. No proof ties each patch to the netlist's mutation.
* Mutant 103 needs a bench check of the walker's timing, which waits on
  a rule of the specification for planes outside the window.
