# ----------------------------------------------------------------------
# tile_pins.tcl    Tile pins on the spine-facing edge
# ----------------------------------------------------------------------

source flow/load.tcl

# Pin order along the bottom edge, west to east
# Events and table writes come from the dispatcher at the west end of
# the spine, bank traffic faces the banks, and results leave east.
set groups {
    {scan_en scan_in}
    {tbl_we tbl_addr tbl_wdata}
    {rst_core_n evt_valid evt_ready evt_data}
    {busy}
    {bank_slot bank_grant bank_valid bank_row}
    {bank_rd_data}
    {clk_core}
    {bank_data}
    {fwd_valid fwd_ready fwd_data}
    {scan_out}
}

set block [ord::get_db_block]
set ordered {}
foreach group $groups {
    foreach port $group {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || [string first "$port\[" $name] == 0} { lappend found $name }
        }
        if {![llength $found]} { error "no port $port" }
        lappend ordered {*}[lsort -dictionary $found]
    }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports have no place in the pin order"
}

# Even pitch on the routing tracks of the pin layer
set layer      $::env(PIN_LAYER)
set track      0.048
set offset     0.012
set die        [$block getDieArea]
set dbu        [$block getDefUnits]
set die_width  [expr {[$die dx] / double($dbu)}]
set pitch      [expr {floor(($die_width - 2.0) / [llength $ordered] / $track) * $track}]
if {$pitch < $::env(PIN_PITCH)} {
    error "edge of $die_width um holds [llength $ordered] pins only at $pitch um"
}
set start [expr {$offset + round(($die_width - $pitch * ([llength $ordered] - 1)) / 2.0 / $track) * $track}]

set x $start
foreach name $ordered {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "stage pins: %d pins on %s at %.3f um, from %.3f to %.3f um" \
    [llength $ordered] $layer $pitch $start [expr {$x - $pitch}]]

source flow/save.tcl
