# ----------------------------------------------------------------------
# cluster_cts.tcl    Cluster clock trees, timing and hold repair
# ----------------------------------------------------------------------

source flow/load.tcl

# Port buffers
# Hold and setup repair here and at global route may take out the buffer
# that stands alone on a port's net (img_in_valid lost its own in one
# run), so each port net that meets a single buffer is kept as it is.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    $net setDoNotTouch 1
    incr kept
}
puts "stage cts: $kept port nets kept with their buffers"

# Trees
# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The tree is built at the slow corner, where slews are about
# half as long again, so its sinks aim at CTS_MAX_SINK_SLEW there.
# The tile models carry the tiles' clock insertion delay, which the
# builder balances against, so each root gate is clocked early by that
# much and the tile's flops come out level with the top's. The gates'
# enable flops and the SRAM clock pins stay on the balanced tree, and
# each enable is timed as a clock-gating check at its gate.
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
# Each tile's clock pin is driven by its root gate, or by buffers that
# the tree builder put after it: walk back through them to the gate.
set gate_enables {}
foreach tile_clock [get_pins -of_objects [get_cells -filter "ref_name == torp_tile" *] -filter "name == clk_core"] {
    set net [get_nets -of_objects $tile_clock]
    while 1 {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match BUF* [get_property $driver ref_name]]} break
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    set enable [get_pins -of_objects $driver -filter "name == ENA"]
    if {![llength $enable]} { error "clock of [get_full_name $tile_clock] comes from [get_full_name $driver], not a clock gate" }
    lappend gate_enables {*}$enable
}
report_checks -path_delay max -corner slow -to $gate_enables -group_path_count 100 -format end \
    > $results/reports/cts_gating.rpt
report_checks -path_delay min -corner fast -to $gate_enables -group_path_count 100 -format end \
    >> $results/reports/cts_gating.rpt
puts [format "stage cts: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns
report_design_area

source flow/save.tcl
