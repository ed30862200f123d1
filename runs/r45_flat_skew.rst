.. ----------------------------------------------------------------------
.. r45_flat_skew.rst    Flat skew over register pairs
.. ----------------------------------------------------------------------

R45 Flat skew over register pairs
=================================

The project's flat check (``make check-flat-timing``) reads the eight
tiles' final netlist and parasitics under the cluster's, one corner and
mode a session. R45 is that check with a new skew method, run on the
layout rebuilt from commit a6d5b4f, whose design, flow and constraint
files are those of 310e118 (R40, R42). The flow's final figures of that
build (+19.2 ps setup, +11.3 ps hold) and the old skew figures repeat
R42 exactly.

1 Failing lines before
----------------------

The old method took the timer's clock skew report. On R42, and again on
this build before the change, it read as follows.

.. code-block:: text

   FAIL skew_setup  clk_core 285.1 ps against 100 ps at slow in func mode
     537.5 source latency u_gate7.enable$_DFF_P_/CLK ^
    -265.5 target latency u_gate7.u_icg/CLK ^
   FAIL skew_hold   clk_core -149.3 ps against 100 ps at slow in func mode
     480.0 source latency u_spine.g_bank[2].u_bank.u_coalescer.retire_sum[48]$_DFF_P_/CLK ^
    -550.9 target latency u_spine.g_bank[2].u_bank.u_coalescer.retire_sum[25]$_DFF_P_/CLK ^
     -8.0 clock uncertainty
    -70.4 CRPR

2 Diagnosis
-----------

The skew report counts every timing check between two clock pins as a
register pair, the enable check of an integrated clock gate included.
Each tile root gate is clocked about 250 ps ahead of the top's leaves
on purpose, so its enable flop and its gate gave the setup figure. The
hold figure is a real pair 70.9 ps apart at the clock pins, to which
the report adds the hold uncertainty and a reconvergence term taken
from the 5% early and late derates. Neither term belongs in a skew
figure, and the tree was not the cause of either line.

3 Method
--------

The check now takes the clock arrival at every rising-edge register
clock pin of clk_core, flat through the hierarchy: the top's flops, the
flops of each tile through its own netlist and parasitics, and the
sixteen SRAM clock pins. Registers behind clock gates are counted as
registers. The clock gates themselves are listed apart, each with the
setup and hold slack of its enable check.

* The skew section runs last in the same session as the slack rules.
  The gates' slack is read first, under the sign-off derates and
  uncertainty. The derates are then removed for the rest of the
  session (``unset_timing_derate``), which also removes the SRAMs'
  10% and leaves no reconvergence term. An arrival holds no
  uncertainty. A separate session would repeat most of a session's
  loading and delay calculation for nothing.
* Nominal delays still give an early and a late arrival, because the
  cells' pin capacitances are given as ranges (about 9 ps apart at a
  tile leaf). Both are kept, and a pair counts with the larger of its
  two differences.
* A pair is a launch and a capture register joined by a data path, as
  the timer traces it with the mode's constants (fan-in startpoints of
  the capture register's inputs, fan-out endpoints of the launch
  register's outputs). Scan paths count in both modes, because the
  timer times the scan inputs in both.
* Registers are searched in decreasing order of their distance to the
  earliest or latest arrival, which bounds every pair they can be in,
  and the search stops when that bound falls to the widest pair found.
  The result is exact. A scratch run at the slow corner (clocks, mode,
  derates and parasitics, without the port budgets) that compared
  every register with its whole fan-in gave the same pair to 0.01 ps.
  The search fails the check when it passes 1,200 s.

The check passes when the worst pair is within the specification's
100 ps. The spread over all register clock pins is reported beside it.

4 Results
---------

The first table compares the two methods at the slow corner in
functional mode.

======================================  ============================  ============================
figure                                  before                        after
======================================  ============================  ============================
skew figure (setup)                     285.1 ps, a gate's enable     47.0 ps, worst register pair
skew figure (hold)                      149.3 ps, with CRPR and       (one figure, both analyses)
                                        uncertainty
spread over every register clock pin    not reported                  56.8 ps late, 52.2 ps early
clock gates                             counted as register pairs     91 listed apart
verdict                                 FAIL                          PASS
======================================  ============================  ============================

The new lines of that run are these.

.. code-block:: text

   PASS skew_registers  68969 clk_core register clock pins: 11185 top, 57768 in 8 tiles, 16 SRAM, 0 not reached by the clock
   INFO skew_spread     56.8 ps over every register in late arrivals: u_dispatcher.input_data[6]$_DFFE_PP_/CLK at 473.3 ps, u_spine.g_bank[0].u_bank.bank_load_row[6]$_DFF_P_/CLK at 530.0 ps
   PASS skew_pair       47.0 ps against 100 ps at slow in func mode, late arrivals: u_spine.g_tile[6].u_tile_port.request_row[6]$_DFF_P_/CLK at 524.5 ps launches to u_spine.g_bank[0].u_bank.u_coalescer.hit[1]$_SDFF_PP0_/CLK at 477.5 ps
   INFO skew_search     1867 of 68969 registers searched, 88404 pairs compared, 91 clock gates left out, 13 s
   INFO clock_gate      u_gate7.u_icg (ICGx2_ASAP7_75t_R, integrated) ENA setup +383.3 ps hold +382.2 ps

The worst pair's launch register sits below tile 6's request gate in
the spine, ten buffers, the gate and two more buffers from the clock
port, while the capture register hangs ungated eleven buffers down the
main tree, so the launch clock arrives 47 ps later. The table below
gives every run of the check (slack of the gates under sign-off
derates and uncertainty).

==========  ==========  ===========  =================  ====================  ==================
run         worst pair  spread late  registers reached  gates, worst setup    verdict of skew
                                                        / hold slack (ps)
==========  ==========  ===========  =================  ====================  ==================
slow-func   47.0 ps     56.8 ps      68,969 of 68,969   +97.0 / +222.2        PASS
slow-shift  37.8 ps     41.8 ps      3,039 of 68,969    +9173.6 / +222.2      FAIL (registers)
fast-func   30.1 ps     35.7 ps      68,969 of 68,969   +136.2 / +106.6       PASS
fast-shift  25.7 ps     27.1 ps      3,039 of 68,969    +9362.9 / +106.6      FAIL (registers)
==========  ==========  ===========  =================  ====================  ==================

The worst setup slack of a gate is that of the image port's unload gate
(``u_spine.u_image_port.u_out_gate``) at the slow corner, and the worst
hold slack that of tile 6's return gate in the spine at the fast
corner. No logic gate on the clock path carries an inferred gating
check. The eight tile port request gates have no enable check in shift
mode. Each session took 14 to 21 minutes, of which the gates and the
skew took one to three, the pair search itself 5 to 13 s.

5 Bad input
-----------

``tests/cases/flat_skew_late.tcl`` gives the last wire of one coalescer
register's clock net (``g_bank[2]`` ``retire_sum[25]``) an annotated
delay of 200 ps. ``make check-flat-timing-bad`` runs the whole check on
it at the slow corner and fails, as it must, on the skew rule (22
minutes).

.. code-block:: text

   FAIL setup       WNS -82.0 ps, TNS -756.3 ps at slow in func mode
   INFO skew_spread 250.6 ps over every register in late arrivals: ... retire_sum[25]$_DFF_P_/CLK at 723.9 ps
   FAIL skew_pair   218.0 ps against 100 ps at slow in func mode, late arrivals: u_spine.g_bank[2].u_bank.u_coalescer.g_entry[0].sum[25]$_DFF_P_/CLK at 505.9 ps launches to u_spine.g_bank[2].u_bank.u_coalescer.retire_sum[25]$_DFF_P_/CLK at 723.9 ps
   INFO skew_search 25374 of 68969 registers searched, 1365654 pairs compared, 91 clock gates left out, 91 s

The target also runs the existing bad input (the tile's parasitics cut
to their first tenth), which still fails.

6 Not met or not checked
------------------------

* In shift mode the clock's rising edge did not pass any integrated
  clock gate in the runs above. The gate cells' unconditional
  clock-to-output arc is dropped by the timer once the test enable at 1
  makes their conditional arc true, so only the 3,039 top registers
  outside every gate were reached. The slack rules of this check in
  shift mode covered the same 3,039 registers only, which was so before
  this change as well. Section 7 gives the fix.
* The cut parasitics fail with a syntax error in the parasitics reader,
  so that bad input stops the session rather than failing the
  parasitics rule.
* The time limit was seen to fail the check on the tile alone with a
  limit of 0 s, and was not reached on the cluster.
* Registers clocked on the falling edge, and latches, fail the check
  as unmeasured. The cluster has none.

7 Shift mode with the gates' test enable held at 0
---------------------------------------------------

In shift mode the check now holds the test enable (SE) of each of the
91 integrated clock gates at 0 for timing only, by a case analysis on
the gate's pin. The gate's enable is then free and its clock arc is
timed. The gates are open in shift mode either way. A gate cell with
SE at 1 from a port gave no arrival at its register, and with SE held
at 0 on its pin gave 15.9 ps, in a one-gate trial. The table gives the
four runs of ``make signoff`` at 543efa1 (layouts of R46 and R47, the
same as R40 and R42).

==========  ==========  ===========  =================  ====================  =======
run         worst pair  spread late  registers reached  gates, worst setup    verdict
                                                        / hold slack (ps)
==========  ==========  ===========  =================  ====================  =======
slow-func   47.0 ps     56.8 ps      68,969 of 68,969   +97.0 / +222.2        PASS
slow-shift  47.0 ps     56.8 ps      68,969 of 68,969   +9173.6 / +222.2      PASS
fast-func   30.1 ps     35.7 ps      68,969 of 68,969   +136.2 / +106.6       PASS
fast-shift  30.1 ps     35.7 ps      68,969 of 68,969   +9362.9 / +106.6      PASS
==========  ==========  ===========  =================  ====================  =======

Shift-mode setup is +167.2 ps at the slow corner and hold +11.3 ps at
the fast one, now over every register. The four sessions ran side by
side in about 15 minutes.
