# ----------------------------------------------------------------------
# cts.tcl    Clock trees, timing and hold repair
# ----------------------------------------------------------------------

source flow/load.tcl

# Trees
# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The tree is built at the slow corner, where slews are about
# half as long again, so its sinks aim at CTS_MAX_SINK_SLEW there.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)

# Shift paths
# The functional mode holds scan_en low, so the direct QN to SI paths
# get their hold repair under the shift constraints, before the
# functional ones are read back.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "shift hold WNS before repair %.1f ps (fast)" [worst_slack -min -corner fast]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts [format "shift hold WNS after repair %.1f ps (fast)" [worst_slack -min -corner fast]]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/cts_hold.rpt
report_clock_skew > $results/reports/cts_skew.rpt
puts [format "stage cts: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns
report_design_area

source flow/save.tcl
