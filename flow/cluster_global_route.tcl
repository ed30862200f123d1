# ----------------------------------------------------------------------
# cluster_global_route.tcl    Global route of the top with slew margin
# ----------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $results/reports/congestion.rpt -allow_congestion

# The spine's scan enable branches came out of routing 5% over the slew
# limit on extracted wires, so the top repairs slew with a margin on the
# routed estimate before its timing repair
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt -allow_congestion

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $results/reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/global_route_hold.rpt
puts [format "stage global_route: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns
report_design_area

source flow/save.tcl
