# ----------------------------------------------------------------------
# gate_latency.tcl    Clock latency below each gate of a built tree
# ----------------------------------------------------------------------

set ::env(CORNERS) slow
source flow/load.tcl

set table $::env(GATE_LATENCY_TABLE)

# Parasitics
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    read_spef $::env(GATE_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Tile insertion delay from the tile's timing view
# ----------------------------------------------------------------------

# The view gives the late insertion of the tile's clock as a table over
# the slew at its clock pin, which is read at the slew that the pin sees.
proc view_insertion {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set insertion {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)}
    if {![regexp $insertion $text -> template values]} {
        error "no max_clock_tree_path in $view"
    }
    set axis [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}]
    if {![regexp $axis $text -> index]} {
        error "no index of template $template in $view"
    }
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$x <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} break
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set insertion_table [view_insertion $::env(TILE_VIEW)]

source scripts/clock_sinks.tcl

# The gate's setup check takes its clock early and the enable's launch
# late, so the latency below a gate runs from the gate's early arrival
# to the mean late arrival of its sinks, and holds the derates between.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set rows {}
array set by_kind {}
set subtrees {}
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set clock [early_arrival $clock_pin]
    set output [late_arrival [get_pins -of_objects $gate -filter "name == GCLK"]]
    lassign [gate_sinks $gate] kind sinks
    set arrivals {}
    foreach sink $sinks {
        set arrival [late_arrival $sink]
        if {[get_property [get_property $sink instance] ref_name] eq "torp_tile"} {
            set arrival [expr {$arrival + [interpolate $insertion_table [get_property $sink slew_max_rise]]}]
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        puts "gate latency: $name drives no clock sink"
        exit 1
    }
    set below [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $clock}]
    lappend rows [format "%-64s %-6s %8.1f %8.1f %6d" $name $kind $below $clock [llength $arrivals]]
    lappend by_kind($kind) $below
    if {$kind eq "load"} {
        lappend subtrees [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $output}]
    }
}
if {![llength $rows]} {
    puts "gate latency: no clock gate in $::env(STAGE_IN)"
    exit 1
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Kinds that the reference lacks
# An SRAM gate is taken as a load gate whose subtree is the one stage
# that drives a macro clock pin, and a spine root gate as the mean
# latency of the top's registers from the clock port.
if {![info exists by_kind(sram)] && [info exists by_kind(load)]} {
    set stages {}
    foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
        lappend stages [expr {[late_arrival $pin] - [late_arrival $input]}]
    }
    if {[llength $stages]} {
        set by_kind(sram) [list [expr {[median $by_kind(load)] - [median $subtrees] + [median $stages]}]]
    }
}
if {![info exists by_kind(spine)]} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        if {[get_property [get_property $pin instance] ref_name] eq "torp_tile"} continue
        lappend arrivals [late_arrival $pin]
    }
    set by_kind(spine) [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [late_arrival [get_ports clk_core]]}]]
}

set file [open $table w]
set rule "# [string repeat - 70]"
puts $file $rule
puts $file "# [file tail $table]    Clock latency below each clock gate"
puts $file $rule
puts $file "# Generated by scripts/gate_latency.tcl from [file tail [file dirname $::env(STAGE_IN)]]/[file tail $::env(STAGE_IN)]"
puts $file "# at the slow corner. Columns: gate, kind, latency from the gate's early"
puts $file "# clock arrival to the mean late arrival of its sinks, the early arrival"
puts $file "# and the sinks, in ps. A default row gives a kind's median, and"
puts $file "# estimates the kinds that the reference lacks."
foreach row [lsort $rows] { puts $file $row }
foreach kind [lsort [array names by_kind]] {
    puts $file [format "default %-6s %8.1f" $kind [median $by_kind($kind)]]
}
close $file
puts "gate latency: [llength $rows] gates written to $table"
