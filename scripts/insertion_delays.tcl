# ----------------------------------------------------------------------
# insertion_delays.tcl    Clock arrivals and port slack of the final top
# ----------------------------------------------------------------------
# One corner a session, on the top's final netlist and extracted
# parasitics with the tile's timing model of the same corner, in
# functional mode, without OCV derates. Each arrival is the rising
# edge at a clock pin, midway between early and late, from the edge at
# the block's clock port. Writes REPORT with one line a group:
#   insertion GROUP CLOCK CORNER COUNT MIN MEAN MAX
#   port GROUP CORNER INPUT_SETUP_SLACK OUTPUT_SETUP_SLACK
# and ends with an error when a group is empty or a figure is missing,
# so that the report is never written short.

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design torp_cluster
read_spef $::env(SPEF)
# The port budgets count from the register nearest the mean arrival of
# the propagated clock, so the constraints are read again once the
# clocks are propagated
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

set report [open $::env(REPORT).part w]

proc fail {text} {
    puts stderr "insertion delays: $text"
    exit 1
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc write_group {group clock pins} {
    global report corner
    if {![llength $pins]} { fail "group $group has no clock pin" }
    set values {}
    foreach pin $pins { lappend values [arrival $pin] }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "insertion %-16s %-8s %-7s %6d %8.1f %8.1f %8.1f" $group $clock $corner \
        [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# The clock pin of a register instance, or nothing for other cells
proc register_clock {inst} {
    set cell [get_property $inst ref_name]
    if {![string match "DFF*" $cell] && ![string match "SDF*" $cell] && ![string match "DHL*" $cell]} {
        return {}
    }
    return [get_pins -of_objects $inst -filter "name == CLK"]
}

# Registers loaded from the group's inputs and registers that drive its
# outputs, each counted once
proc port_registers {ports} {
    set seen [dict create]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            set clock [register_clock [get_cells -of_objects $pin]]
            if {[llength $clock]} { dict set seen [get_full_name $clock] $clock }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[get_property $pin direction] ne "input"} continue
            set clock [register_clock [get_cells -of_objects $pin]]
            if {[llength $clock]} { dict set seen [get_full_name $clock] $clock }
        }
    }
    return [dict values $seen]
}

proc worst_setup {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $ends]} { return "none" }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} { fail "no slack for $args" }
    return [format "%.1f" $slack]
}

set groups {
    event_input   clk_core {evt_valid evt_data* evt_ready}
    forward       clk_core {fwd_ready fwd_valid fwd_data*}
    image_port    clk_core {img_in_valid img_in_data* img_in_ready img_out_ready img_out_valid img_out_data*}
    register_port clk_cfg  {cfg_*}
    access_1687   tck      {ijtag_*}
}

set core_pins {}
foreach {group clock ports} $groups {
    set pins [port_registers $ports]
    write_group $group $clock $pins
    if {$clock eq "clk_core"} { lappend core_pins {*}$pins }
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    puts $report [format "port %-16s %-7s %8s %8s" $group $corner \
        [worst_setup -from $inputs] [worst_setup -to $outputs]]
}
write_group core_ports clk_core $core_pins

# Gates and clock pins below them, by kind
set tile_gates {}
set spine_gates {}
set sram_gates {}
set load_gates {}
set tile_pins {}
set sram_pins {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match "ICG*" $cell]} {
        set pin [get_pins -of_objects $inst -filter "name == CLK"]
        if {[string match "*u_spine_gate*" $name]} {
            lappend spine_gates $pin
        } elseif {[string match "*u_macro_gate*" $name]} {
            lappend sram_gates $pin
        } elseif {[string match "u_gate*" $name]} {
            lappend tile_gates $pin
        } else {
            lappend load_gates $pin
        }
    } elseif {$cell eq "torp_tile"} {
        lappend tile_pins [get_pins -of_objects $inst -filter "name == clk_core"]
    } elseif {[string match "fakeram*" $cell]} {
        lappend sram_pins [get_pins -of_objects $inst -filter "name == clk"]
    }
}
write_group tile_root_gates clk_core $tile_gates
write_group tile_clock_pins clk_core $tile_pins
write_group spine_gate      clk_core $spine_gates
write_group sram_gates      clk_core $sram_gates
write_group sram_clock_pins clk_core $sram_pins
write_group load_gates      clk_core $load_gates

close $report
file rename -force $::env(REPORT).part $::env(REPORT)
