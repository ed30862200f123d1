# ----------------------------------------------------------------------
# tile_macros.tcl    Tile macro check
# ----------------------------------------------------------------------

source flow/load.tcl

# The tile is logic only
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {[llength $macros]} { error "the tile holds macros: $macros" }
puts "stage macros: none in the tile"

source flow/save.tcl
