# ----------------------------------------------------------------------
# eco_repair.tcl    Timing repair of the new and changed nets
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/eco_fill.tcl
source flow/eco_paths.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set eco    $::env(ECO_BUILD)
set window [expr {round($::env(ECO_PLACE_WINDOW) * $dbu)}]

set changes   [read_changes [list $eco/eco_netlist.changes $eco/eco_connect.changes]]
set new_cells [dict get $changes new_cell]
set changed   [dict get $changes changed_net]
set changed   [add_cell_nets $block $new_cells $changed]
hold_scope $block $new_cells $changed

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# ----------------------------------------------------------------------
# Repair on placement estimates
# ----------------------------------------------------------------------

# The new nets are not routed yet, so the estimate is the placement one
# for them; the routed nets keep their global-route estimate shape.
lock_start $block $new_cells $window
set places {}
foreach name [dict keys $new_cells] { lappend places [center [$block findInst $name]] }
set taken [open_fill $places $window]

estimate_parasitics -placement
report_eco_paths eco_repair_before $::env(RESULTS)/reports/eco_paths_before_repair.rpt 0
set target [expr {$::env(ECO_TARGET_PS) + $::env(ECO_ROUTING_LOSS_PS)}]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $target
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Cells that repair added are new cells too
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set new_cells [$inst getName] 1 }
}
set displacement $::env(ECO_MAX_DISPLACEMENT)
detailed_placement -max_displacement [list $displacement $displacement]

lassign [close_fill $block $new_cells] under_new moved

release_scope

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
set failed [report_eco_paths eco_repair $::env(RESULTS)/reports/eco_paths_placed.rpt $target]

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_fill $inst]} continue
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[dict get $before $name] ne $master} {
        lappend resized [list $name [dict get $before $name] $master]
    }
}
set start_resized {}
foreach entry $resized {
    if {[dict exists $start [lindex $entry 0]]} { lappend start_resized $entry }
}

set report [open $::env(RESULTS)/reports/eco_repair.rpt w]
set lines [list \
    [format "cells added by repair     %6d" [llength $added]] \
    [format "cells resized             %6d" [llength $resized]] \
    [format "start cells resized       %6d" [llength $start_resized]] \
    [format "fill under new cells      %6d" $under_new] \
    [format "start cells moved         %6d" [llength $moved]] \
    [format "new path groups under %d ps: %d" $target $failed]]
foreach line $lines { puts $report $line; puts "stage eco_repair: $line" }
puts $report "\nadded"
foreach name $added { puts $report "  $name [[[$block findInst $name] getMaster] getName]" }
puts $report "\nresized"
foreach entry $resized { puts $report "  [join $entry { }]" }
close $report
if {[llength $moved]} { error "[llength $moved] start cells moved" }

set file [open $eco/eco_repair.changes w]
foreach name $added { puts $file [list new_cell $name] }
foreach name [lsort [dict keys $changed]] {
    if {[$block findNet $name] ne "NULL"} { puts $file [list changed_net $name] }
}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            puts $file [list changed_net [[$iterm getNet] getName]]
        }
    }
}
close $file

source flow/save.tcl
