# ----------------------------------------------------------------------
# eco_place.tcl    New cells placed among the locked start cells
# ----------------------------------------------------------------------

source flow/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set eco    $::env(ECO_BUILD)
set window [expr {round($::env(ECO_PLACE_WINDOW) * $dbu)}]

source flow/eco_fill.tcl

set new_cells [dict get [read_changes [list $eco/eco_netlist.changes]] new_cell]
lock_start $block $new_cells $window

# ----------------------------------------------------------------------
# Places next to the fan-in
# ----------------------------------------------------------------------

# Each new cell goes to the mean of the cells it shares a net with, start
# cells fixed and new cells as placed so far, repeated until it settles.
# Clock, supply and wide nets (scan enable, resets) are not counted. A
# clock gate goes to the middle of its sinks.
set estimate {}
set neighbours {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    set others {}
    set gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$gate && [[$iterm getMTerm] getName] ne "GCLK"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 40} continue
        foreach other $pins {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} { lappend others [$neighbour getName] }
        }
    }
    dict set neighbours $name $others
}

# A new register whose fan-in reaches start cells through new logic alone
# goes to the middle of those cells, and stays there, so that a register
# added beside existing logic is placed beside it.
proc anchors {inst} {
    global block new_cells
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![dict exists $new_cells [$driver getName]]} {
                lappend found [center $driver]
            } elseif {![[$driver getMaster] isSequential]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
                }
            }
        }
    }
    return $found
}

set fixed {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set points [anchors $inst]
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    dict set estimate $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    dict set fixed $name 1
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} {
    foreach name [dict keys $new_cells] {
        if {[dict exists $fixed $name]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $name] {
            if {[dict exists $new_cells $other]} {
                if {![dict exists $estimate $other]} continue
                lassign [dict get $estimate $other] x y
            } else {
                lassign [center [$block findInst $other]] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            dict set estimate $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } elseif {$round == 30 && ![dict exists $estimate $name]} {
            dict set estimate $name $middle
        }
    }
}

# ----------------------------------------------------------------------
# Fill taken out around the places, legalized
# ----------------------------------------------------------------------

set places {}
foreach name [dict keys $new_cells] { lappend places [dict get $estimate $name] }
set taken [open_fill $places $window]

# A new load gate drives its sinks without a tree of its own, so it
# takes the strongest size of its flavour
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {[regexp {^ICGx[0-9p]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flavour]
    }
}

foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    lassign [dict get $estimate $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set displacement $::env(ECO_MAX_DISPLACEMENT)
detailed_placement -max_displacement [list $displacement $displacement]

# ----------------------------------------------------------------------
# Fill back and checks
# ----------------------------------------------------------------------

lassign [close_fill $block $new_cells] under_new moved

set far 0.0
set sum 0.0
foreach name [dict keys $new_cells] {
    lassign [dict get $estimate $name] x y
    lassign [center [$block findInst $name]] cell_x cell_y
    set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]
    set sum [expr {$sum + $distance}]
    if {$distance > $far} { set far $distance }
}
set count [dict size $new_cells]

set report [open $::env(RESULTS)/reports/eco_place.rpt w]
set lines [list \
    [format "new cells placed          %6d" $count] \
    [format "legalizing, mean move     %9.2f um" [expr {$count ? $sum / $count : 0}]] \
    [format "legalizing, largest move  %9.2f um" $far] \
    [format "fill taken out            %6d" $taken] \
    [format "fill under new cells      %6d" $under_new] \
    [format "start cells moved         %6d" [llength $moved]]]
foreach line $lines { puts $report $line; puts "stage eco_place: $line" }
foreach name $moved { puts $report "  moved $name" }
close $report
if {[llength $moved]} { error "[llength $moved] start cells moved" }

source flow/save.tcl
