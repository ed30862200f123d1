# ----------------------------------------------------------------------
# tile_power_grid.tcl    Tile taps and grid up to M6
# ----------------------------------------------------------------------

source flow/load.tcl

# Well taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# Each lane column holds COLUMN_STRAPS pairs of M5 straps, the outer
# ones half a pitch from its borders, so that no rail runs further to a
# strap at the core edge than in the middle. With the first strap a whole
# pitch in, the rails at both edges set the drop (0.59%, against 0.3%).
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set core        [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set column      [expr {$core_width / 4.0}]
set pitch_x     [expr {round($column / $::env(COLUMN_STRAPS) / 0.048) * 0.048}]
set pitch_y     [expr {round($::env(STRAP_PITCH) / 0.064) * 0.064}]

# Grid, with the M6 straps as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch_x -offset [expr {round($pitch_x / 2.0 / 0.048) * 0.048}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch_y -offset [expr {$pitch_y / 2.0}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

puts [format "stage power_grid: M5 straps every %.3f um, M6 straps every %.3f um, core %.2f x %.2f um" \
    $pitch_x $pitch_y $core_width $core_height]

source flow/save.tcl
