# ----------------------------------------------------------------------
# tile_floorplan.tcl    Tile outline and rows
# ----------------------------------------------------------------------

source flow/load.tcl

# Scan-inserted cell area
# Every plain flop becomes the scan flop of its size, so the outline is
# sized from the netlist as it will stand after the swap.
set block [ord::get_db_block]
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
}

# Outline
# The core holds the scan netlist, the growth that the tree and repair
# add later, at the target utilization of the routed tile.
set site_width  0.054
set row_height  0.270
set margin      $::env(CORE_MARGIN)
set aspect      $::env(ASPECT)
if {$::env(DIE_WIDTH) ne ""} {
    set die_width  $::env(DIE_WIDTH)
    set die_height $::env(DIE_HEIGHT)
} else {
    set core_area [expr {$scan_area * (1.0 + $::env(GROWTH)) / $::env(UTILIZATION)}]
    set b [expr {2 * $margin * (1 + $aspect)}]
    set die_width [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
    set die_width  [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
    set die_height [expr {ceil($die_width * $aspect / (2 * $row_height)) * 2 * $row_height}]
}
set core_x0 $margin
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $core_y0}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS_SCRIPT)

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "stage floorplan: netlist %.1f um2, after scan swap %.1f um2 (%d flops), die %.3f x %.3f um, core %.1f um2, utilization %.1f%% after swap" \
    $cell_area $scan_area $flop_count $die_width $die_height $core_area [expr {100 * $scan_area / $core_area}]]

source flow/save.tcl
