# ----------------------------------------------------------------------
# cluster_global_route.tcl    Global route of the top with slew margin
# ----------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $results/reports/congestion.rpt -allow_congestion
source $::env(REPAIR_SETTINGS_HOOK)

# The scan enable tree is constant under the functional case analysis,
# so its slew is repaired with the case analysis lifted. Its spine
# branches came out of routing 7% over the limit on extracted wires.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Port paths read up to 17 ps worse in sign-off than here, and the
# paths across the spine into the tile ports' return registers lose up
# to 30 ps to detailed routing, so the top keeps a setup margin. Hold
# repair takes the delay cells, which give a fixed delay in fewer cells
# than buffers, and setup repair does not.
repair_timing -setup -setup_margin 45
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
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
