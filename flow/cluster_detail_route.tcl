# ----------------------------------------------------------------------
# cluster_detail_route.tcl    Detailed routes of the top, both modes
# ----------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -or_seed 0

# Repair on extracted wires, hold at the fast corner included
source $::env(ROUTE_REPAIR_HOOK)

# Shift mode
# The top repairs no hold at global route, so the port inputs that
# scan holds still (img_in_data into the image port) first meet their
# shift-mode hold here, on extracted wires.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTE_REPAIR_HOOK)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTE_REPAIR_HOOK)

puts [format "stage detail_route: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), violations in reports/route_drc.rpt" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

source flow/save.tcl
