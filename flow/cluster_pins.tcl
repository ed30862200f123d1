# ----------------------------------------------------------------------
# cluster_pins.tcl    Cluster pins by interface and edge
# ----------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]

proc ports_of {block names} {
    set found {}
    foreach port $names {
        set matches {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || [string first "$port\[" $name] == 0} { lappend matches $name }
        }
        if {![llength $matches]} { error "no port $port" }
        lappend found {*}[lsort -dictionary $matches]
    }
    return $found
}

# Pins of one edge, in order, centred on a point of the edge
proc place_row {edge layer pitch centre names} {
    global die_w die_h
    set track  [expr {$layer in {M4 M5} ? 0.048 : 0.064}]
    set offset [expr {$layer in {M4 M5} ? 0.012 : 0.016}]
    set first  [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set first  [expr {$offset + round(($first - $offset) / $track) * $track}]
    set at $first
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $die_w $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_h] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
    return [list [llength $names] $first [expr {$at - $pitch}]]
}

set spine_centre [expr {$die_h / 2.0}]

# West, north to south: event input, register port, 1687, scan,
# clocks and resets, all at the spine's west end
set west [ports_of $block {evt_valid evt_ready evt_data
                           cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
                           ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si ijtag_so ijtag_reset_n tck
                           clk_cfg rst_cfg_n rst_core_n
                           scan_en test_mode scan_in scan_out}]
set report [list west [place_row west M4 0.192 $spine_centre [lreverse $west]]]

# East: forward results from the arbiter at the spine's east end
set east [ports_of $block {fwd_valid fwd_ready fwd_data}]
lappend report east [place_row east M4 0.192 $spine_centre $east]

# South: image port on M7, which crosses the south tile row. The pins
# spread over the whole edge, so that each wire runs straight up over
# the tiles between the M7 straps instead of crowding a channel. The
# handshakes sit in the middle, nearest the image port unit.
set south [ports_of $block {img_in_data img_in_valid img_in_ready img_out_valid img_out_ready img_out_data}]
set south_pitch [expr {floor(($die_w - 20.0) / [llength $south] / 0.064) * 0.064}]
lappend report south [place_row south M7 $south_pitch [expr {$die_w / 2.0}] $south]

# North: clk_core in the centre channel of the north row
lappend report north [place_row north M5 0.192 [expr {$die_w / 2.0}] {clk_core}]

set placed [expr {[llength $west] + [llength $east] + [llength $south] + 1}]
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no edge"
}
puts "stage pins: $report"

source flow/save.tcl
