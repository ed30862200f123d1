# ----------------------------------------------------------------------
# eco_route_repair.tcl    Repair of the new nets on extracted routes
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/eco_fill.tcl
source flow/eco_paths.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set eco    $::env(ECO_BUILD)
set window [expr {round($::env(ECO_PLACE_WINDOW) * $dbu)}]

set changes   [read_changes [list $eco/eco_netlist.changes $eco/eco_connect.changes $eco/eco_repair.changes]]
set new_cells [dict get $changes new_cell]
set changed   [add_cell_nets $block $new_cells [dict get $changes changed_net]]
hold_scope $block $new_cells $changed

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Repair on extracted routes
# The repair routes its own changes, so fill is opened around the new
# cells first and put back afterwards, as at placement.
lock_start $block $new_cells $window
set places {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend places [center $inst] }
}
open_fill $places $window
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} { $inst setPlacementStatus PLACED }
}
source $::env(ECO_REPAIR_HOOK)

foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![is_fill $inst]} { dict set new_cells [$inst getName] 1 }
}
lassign [close_fill $block $new_cells] under_new moved
release_scope

# Report
set failed [report_eco_paths eco_route_repair $::env(RESULTS)/reports/eco_paths_route_repair.rpt $::env(ECO_TARGET_PS)]
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[dict get $before $name] ne $master} {
        lappend resized [list $name [dict get $before $name] $master [expr {[dict exists $start $name] ? "start" : "new"}]]
    }
}
set start_resized [llength [lsearch -all -index 3 $resized start]]

set report [open $::env(RESULTS)/reports/eco_route_repair.rpt w]
set lines [list \
    [format "setup WNS                 %9.1f ps (slow)" [worst_slack -max -corner slow]] \
    [format "hold WNS                  %9.1f ps (fast)" [worst_slack -min -corner fast]] \
    [format "cells added by repair     %6d" [llength $added]] \
    [format "cells resized             %6d" [llength $resized]] \
    [format "start cells resized       %6d" $start_resized] \
    [format "start cells moved         %6d" [llength $moved]] \
    [format "new path groups under %d ps: %d" $::env(ECO_TARGET_PS) $failed]]
foreach line $lines { puts $report $line; puts "stage eco_route_repair: $line" }
puts $report "\nadded"
foreach name $added { puts $report "  $name [[[$block findInst $name] getMaster] getName]" }
puts $report "\nresized"
foreach entry $resized { puts $report "  [join $entry { }]" }
close $report
if {[llength $moved]} { error "[llength $moved] start cells moved" }

set file [open $eco/eco_route_repair.changes w]
foreach name $added { puts $file [list new_cell $name] }
close $file

source flow/save.tcl
