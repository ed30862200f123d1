# ----------------------------------------------------------------------
# detail_place.tcl    Repair and legal placement
# ----------------------------------------------------------------------

source flow/load.tcl

# The fanout bound gives scan_en and the resets their buffer trees
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Every switching port gets its own buffer
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Wide selects that repair_design only buffered for slew are rebuffered
# for delay here, so that the placed slack is judged after repair
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
file mkdir $results/reports
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $results/reports/detail_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/detail_place_hold.rpt
report_design_area > $results/reports/detail_place_area.rpt
puts [format "stage detail_place: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d instances" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [llength [[ord::get_db_block] getInsts]]]
report_tns
report_design_area

source flow/save.tcl
