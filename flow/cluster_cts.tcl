# ----------------------------------------------------------------------
# cluster_cts.tcl    Cluster clock trees, timing and hold repair
# ----------------------------------------------------------------------

source flow/load.tcl

# Hold repair
# Most of the top's hold paths run from a register or a tile output
# straight into a register, with no logic between, so each needs a
# fixed delay. The delay cells give it in fewer cells than buffers do,
# and they are freed for hold repair alone, since setup repair would
# take them as slow buffers.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $delay_cells
}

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

# Image SRAM clocks
# The tree builder levels each SRAM gate's clock pin with the
# registers, so the macro's own clock comes a gate and a buffer later
# (about 45 ps at the slow corner). The image SRAMs' read data crosses
# the spine to the tile ports' return registers in one cycle and loses
# all of that, while their address paths have margin, so each image
# SRAM gate is moved up its branch of the tree by the time behind it.
# The accumulator SRAMs keep the late clock, which their retire write
# paths need.
set block [ord::get_db_block]
foreach gate [get_cells u_spine.g_bank*.u_bank.u_image_sram.u_macro_gate.u_cell] {
    set gate_name  [get_full_name $gate]
    set clock_pin  [get_pins $gate_name/CLK]
    set macro_pin  [get_pins [string map {u_macro_gate.u_cell u_macro} $gate_name]/clk]
    set gate_time  [get_property $clock_pin arrival_max_rise]
    set target     [expr {2 * $gate_time - [get_property $macro_pin arrival_max_rise]}]
    set net        [get_nets -of_objects $clock_pin]
    while 1 {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match BUF* [get_property $driver ref_name]]} break
        set driver_input [get_pins -of_objects $driver -filter "direction == input"]
        if {[get_property $driver_input arrival_max_rise] < $target} break
        set net [get_nets -of_objects $driver_input]
    }
    set iterm [[$block findInst $gate_name] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $net]]
    puts [format "stage cts: %s moved to %s, %.1f ps behind it" $gate_name [get_full_name $net] \
        [expr {[get_property $macro_pin arrival_max_rise] - $gate_time}]]
}
estimate_parasitics -placement

repair_timing -setup
repair_hold

# Shift paths
# The functional mode holds scan_en low, so the direct QN to SI paths
# get their hold repair under the shift constraints, before the
# functional ones are read back.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "shift hold WNS before repair %.1f ps (fast)" [worst_slack -min -corner fast]]
repair_hold
puts [format "shift hold WNS after repair %.1f ps (fast)" [worst_slack -min -corner fast]]

# Port inputs into the spine
# Registers behind the spine gate and a load gate have their clocks
# about 40 ps after the register at the mean arrival that the port
# budgets count from. In the flat shift analysis that reference comes
# 16 ps earlier than here, and the image data inputs and the top's scan
# inputs into such registers missed hold by up to 5 ps. Each takes a
# delay cell, kept out of later repair. The image port's setup budget
# leaves over 400 ps, and scan inputs run on the 10 ns shift clock.
set delay_cell [get_lib_cells */HB3xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
foreach pin [get_pins u_spine.u_image_port.in_data*/D] {
    set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_image_in]
}
foreach chain {32 33 34 35 36 37} {
    set port_net [get_nets scan_in\[$chain\]]
    unset_dont_touch $port_net
    set_dont_touch [insert_buffer -buffer_cell $delay_cell -net $port_net -buffer_name hold_scan_in]
    set_dont_touch $port_net
}
set_dont_use $delay_cell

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
