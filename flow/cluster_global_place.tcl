# ----------------------------------------------------------------------
# cluster_global_place.tcl    Port regions and first global placement
# ----------------------------------------------------------------------

source flow/load.tcl

set block   [ord::get_db_block]
set dbu     [expr {double([$block getDefUnits])}]
set halo    $::env(MACRO_HALO)
set channel $::env(CHANNEL)

proc um  {value} { return [expr {$value / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Inclusive region: members stay inside, other cells may share it
proc add_region {name boxes members} {
    global block
    if {![llength $members]} { error "region $name has no members" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    return [llength $members]
}

# ----------------------------------------------------------------------
# Members by tile
# ----------------------------------------------------------------------

# Tile port registers of the dispatcher and the result registers are
# flat vectors, so a bit's tile is its index over the width a tile.
# Brackets in the flat names are escaped.
set port_patterns {
    {^u_dispatcher\.tile_evt_data\\?\[(\d+)\\?\]}   128
    {^u_dispatcher\.tile_evt_valid\\?\[(\d+)\\?\]}  1
    {^u_fwd_arbiter\.held_data\\?\[(\d+)\\?\]}      64
    {^u_fwd_arbiter\.held\\?\[(\d+)\\?\]}           1
    {^u_spine\.g_tile\\?\[(\d+)\\?\]\.}             1
}
set gate_cells {}
set port_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_gate(\d)\.} $name -> tile]} {
        dict lappend gate_cells $tile $inst
        continue
    }
    foreach {pattern width} $port_patterns {
        if {[regexp $pattern $name -> index]} {
            dict lappend port_cells [expr {$index / $width}] $inst
            break
        }
    }
}

# ----------------------------------------------------------------------
# Regions at each tile
# ----------------------------------------------------------------------

# The root gate stands in a box at the tile's clock pin, beyond the
# halo. The port registers take the rest of the channel and the edge
# of the logic band along the tile's width, nearer the spine.
set gate_w  12.0
set gate_h  4.0
set band_in 8.0
set report {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "torp_tile"} continue
    regexp {(\d+)$} [$inst getName] -> tile
    set box [$inst getBBox]
    set x0  [um [$box xMin]]
    set x1  [um [$box xMax]]
    set pin [[$inst findITerm clk_core] getBBox]
    set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set gx0 [expr {$pin_x - $gate_w / 2}]
    set gx1 [expr {$pin_x + $gate_w / 2}]
    if {$tile < 4} {
        set edge [um [$box yMin]]
        set gate_box [list $gx0 [expr {$edge - $halo - $gate_h}] $gx1 [expr {$edge - $halo}]]
        set port_box [list $x0 [expr {$edge - $channel - $band_in}] $x1 [expr {$edge - $halo - $gate_h}]]
    } else {
        set edge [um [$box yMax]]
        set gate_box [list $gx0 [expr {$edge + $halo}] $gx1 [expr {$edge + $halo + $gate_h}]]
        set port_box [list $x0 [expr {$edge + $halo + $gate_h}] $x1 [expr {$edge + $channel + $band_in}]]
    }
    set gates [add_region tile${tile}_gate [list $gate_box] [dict get $gate_cells $tile]]
    set ports [add_region tile${tile}_ports [list $port_box] [dict get $port_cells $tile]]
    lappend report "tile $tile: $gates at the gate, $ports at the port"
}

# ----------------------------------------------------------------------
# Event input at the west port
# ----------------------------------------------------------------------

# The registers behind evt_data and evt_valid, and the one that drives
# evt_ready, stand at the west edge beside the event pins.
set west {}
foreach cell [get_fanout -from [get_ports {evt_data* evt_valid}] -endpoints_only -only_cells] {
    lappend west [get_full_name $cell]
}
foreach cell [get_fanin -to [get_ports evt_ready] -startpoints_only -only_cells] {
    lappend west [get_full_name $cell]
}
set west_cells {}
foreach name [lsort -unique $west] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} $name {\\\1}]] }
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend west_cells $inst }
}
set pins_y {}
foreach bterm [$block getBTerms] {
    if {[regexp {^evt_} [$bterm getName]]} { lappend pins_y [um [lindex [$bterm getFirstPinLocation] 2]] }
}
set pins_y [lsort -real $pins_y]
set core  [$block getCoreArea]
set west_x [um [$core xMin]]
lappend report "west: [add_region evt_input [list [list $west_x [expr {[lindex $pins_y 0] - 4}] [expr {$west_x + 14}] [expr {[lindex $pins_y end] + 4}]]] $west_cells] at the event port"

puts "stage regions: [join $report {, }]"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
puts [format "stage global_place: setup WNS %.1f ps (slow)" [worst_slack -max -corner slow]]

source flow/save.tcl
