# ----------------------------------------------------------------------
# cluster_macros.tcl    Tiles and spine SRAMs
# ----------------------------------------------------------------------

source flow/load.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set die    [$block getDieArea]
set die_w  [expr {[$die dx] / $dbu}]
set die_h  [expr {[$die dy] / $dbu}]
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL)

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# Bank number from the instance path
proc bank_of {inst} {
    if {![regexp {bank\D*?(\d+)} [$inst getName] -> bank]} { error "no bank number in [$inst getName]" }
    return $bank
}

# Origins snap to 0.432 um in x, a multiple of the site and the M5
# track pitch, and to 0.048 um in y, the M4 track pitch, so that every
# block pin lies on a routing track of the top.
proc snap {value} { return [expr {ceil($value / 0.432 - 1e-6) * 0.432}] }

proc place {inst x y orient} {
    set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Tiles 0 to 3 form the north row and 4 to 7 the south row, west to
# east. North tiles stand R0 with their pins down, south tiles MX with
# their pins up, so every tile's pin edge faces the spine.
set tiles [instances_of $block torp_tile]
if {[llength $tiles] != 8} { error "found [llength $tiles] tiles" }
set tile_w [expr {[[[lindex $tiles 0] getMaster] getWidth] / $dbu}]
set tile_h [expr {[[[lindex $tiles 0] getMaster] getHeight] / $dbu}]

foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [expr {$margin + $column * [snap [expr {$tile_w + $channel}]]}]
    if {$index < 4} {
        place $inst $x [expr {$die_h - $margin - $tile_h}] R0
    } else {
        place $inst $x $margin MX
    }
}

# ----------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------

# Each pair of banks 2k and 2k+1, west to east: accumulator 2k (MY),
# channel, image SRAMs 2k below 2k+1 (R0), channel, accumulator 2k+1
# (R0). Pins are on the left edge, so every pin edge faces a channel,
# and the accumulators of neighbouring pairs stand back to back.
set images [instances_of $block fakeram_256x64]
set accums [instances_of $block fakeram_256x128]
if {[llength $images] != 8 || [llength $accums] != 8} {
    error "found [llength $images] image and [llength $accums] accumulator SRAMs"
}
set sram_w   [snap [expr {[[[lindex $accums 0] getMaster] getWidth] / $dbu}]]
set accum_h  [expr {[[[lindex $accums 0] getMaster] getHeight] / $dbu}]
set image_h  [expr {[[[lindex $images 0] getMaster] getHeight] / $dbu}]
set spine_channel [snap $::env(SPINE_CHANNEL)]

# The upper image SRAM's lowest pin lies 48 nm above its edge, so the
# stack leaves six M4 tracks between the two for the way into it.
set stack_gap 0.288
set pair_w   [expr {3 * $sram_w + 2 * $spine_channel}]
set row_w    [expr {4 * $pair_w}]

# The west end holds the dispatcher, register block, 1687 network and
# BIST, the east end only the result arbiter.
set core_w   [expr {$die_w - 2 * $margin}]
set west_end [expr {($core_w - $row_w) * $::env(WEST_SHARE)}]
set row_x    [snap [expr {$margin + $west_end}]]
set row_y    [expr {round(($die_h - $accum_h) / 2.0 / 0.27) * 0.27}]

foreach inst $images { dict set image_of [bank_of $inst] $inst }
foreach inst $accums { dict set accum_of [bank_of $inst] $inst }
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_x + $pair * $pair_w}]
    place [dict get $accum_of [expr {2 * $pair}]] $x $row_y MY
    set x [expr {$x + $sram_w + $spine_channel}]
    place [dict get $image_of [expr {2 * $pair}]] $x $row_y R0
    place [dict get $image_of [expr {2 * $pair + 1}]] $x [expr {$row_y + $image_h + $stack_gap}] R0
    set x [expr {$x + $sram_w + $spine_channel}]
    place [dict get $accum_of [expr {2 * $pair + 1}]] $x $row_y R0
}

puts [format "stage macros: tiles %.2f x %.2f um, macro row %.2f um wide from x %.2f, y %.2f, west end %.2f um" \
    $tile_w $tile_h $row_w $row_x $row_y $west_end]

source flow/save.tcl
