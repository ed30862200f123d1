# ----------------------------------------------------------------------
# cluster_floorplan.tcl    Cluster die: tile rows around the spine
# ----------------------------------------------------------------------

source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# Sizes of the blocks
set tile      [$db findMaster torp_tile]
set accum     [$db findMaster fakeram_256x128]
set tile_w    [expr {[$tile getWidth] / $dbu}]
set tile_h    [expr {[$tile getHeight] / $dbu}]
set macro_h   [expr {[$accum getHeight] / $dbu}]

# Outline
# Die, west to east: margin, four tiles with three channels, margin.
# South to north: margin, south row, channel, spine, channel, north
# row, margin. The spine takes what the square die leaves, and holds
# the macro row with a logic band above and below it.
set site_w    0.054
set row_h     0.270
set margin    $::env(CORE_MARGIN)
set channel   $::env(CHANNEL)
# Tile pitch and die width are multiples of 0.432 um, which is both a
# number of sites and of M5 tracks, so that tile pins land on tracks.
set pitch     [expr {ceil(($tile_w + $channel) / 0.432 - 1e-6) * 0.432}]
set die_w     [expr {2 * $margin + 3 * $pitch + $tile_w}]
set die_w     [expr {ceil($die_w / 0.432 - 1e-6) * 0.432}]
set die_h     [expr {ceil($die_w * $::env(ASPECT) / (2 * $row_h)) * 2 * $row_h}]
set spine_h   [expr {$die_h - 2 * $margin - 2 * $tile_h - 2 * $channel}]
set band_h    [expr {($spine_h - $macro_h) / 2}]
if {$band_h < 15.0} { error "logic bands of $band_h um leave no room for the spine's logic" }

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::env(TRACKS_SCRIPT)

puts [format "stage floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, spine %.2f um high with bands of %.2f um" \
    $die_w $die_h $tile_w $tile_h $spine_h $band_h]

source flow/save.tcl
