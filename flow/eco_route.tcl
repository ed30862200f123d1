# ----------------------------------------------------------------------
# eco_route.tcl    Incremental routes of the nets whose pins changed
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/eco_fill.tcl

set block [ord::get_db_block]
set eco   $::env(ECO_BUILD)

set changes [read_changes [list $eco/eco_netlist.changes $eco/eco_connect.changes $eco/eco_repair.changes]]
set names {}
foreach name [dict keys [dict get $changes changed_net]] { dict set names $name 1 }
foreach name [dict keys [dict get $changes new_cell]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set names [[$iterm getNet] getName] 1 }
    }
}
set nets {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
}

# ----------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------

# The changed nets lose their wires inside the incremental session, and
# one pin of each is joined again, so that the global router takes the
# net as changed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion
set wired 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set held [$net isDoNotTouch]
        if {$held} { $net setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $net
        if {$held} { $net setDoNotTouch 1 }
    }
}
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------
# Detailed routes and antennas
# ----------------------------------------------------------------------

detailed_route -output_drc $results/reports/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -or_seed 0

with_output_to_variable antennas { check_antennas }
set violations 0
regexp {Found (\d+) net violations} $antennas -> violations

set drc 0
if {[file exists $results/reports/eco_route_drc.rpt]} {
    set file [open $results/reports/eco_route_drc.rpt]
    set drc [regexp -all {violation type} [read $file]]
    close $file
}

set report [open $results/reports/eco_route.rpt w]
set lines [list \
    [format "nets routed again         %6d" [llength $nets]] \
    [format "wires removed             %6d" $wired] \
    [format "router violations         %6d" $drc] \
    [format "antenna net violations    %6d" $violations]]
foreach line $lines { puts $report $line; puts "stage eco_route: $line" }
puts $report "\nnets routed again"
foreach net $nets { puts $report "  [$net getName]" }
close $report

source flow/save.tcl
