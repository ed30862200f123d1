# ----------------------------------------------------------------------
# eco_place.tcl    New cells placed among the locked start cells
# ----------------------------------------------------------------------

source flow/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set eco    $::env(ECO_BUILD)
set window [expr {round($::env(ECO_PLACE_WINDOW) * $dbu)}]
set fill_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# New cells of the netlist step
set new_cells {}
set file [open $eco/eco_netlist.changes]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "new_cell"} { dict set new_cells [lindex $line 1] 1 }
}
close $file

# ----------------------------------------------------------------------
# Start cells locked
# ----------------------------------------------------------------------

# Fill is what the final stage's filler placement put in: spacers and
# decaps with a DIST source. Taps and every other cell stay.
proc is_fill {inst} {
    global fill_masters
    if {[$inst getSourceType] ne "DIST"} { return 0 }
    foreach pattern $fill_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

set start {}
set fill {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} continue
    dict set start $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[is_fill $inst]} {
        lassign [$inst getLocation] x y
        dict lappend fill [expr {$y / $window}] $inst
    }
    if {[$inst getPlacementStatus] ni {FIRM COVER}} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------
# Places next to the fan-in
# ----------------------------------------------------------------------

# Each new cell goes to the mean of the cells it shares a net with, start
# cells fixed and new cells as placed so far, repeated until it settles.
# Clock, supply and wide nets (scan enable, resets) are not counted. A
# clock gate goes to the middle of its sinks.
set estimate {}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

set removed_fill {}
set taken {}
foreach name [dict keys $new_cells] {
    lassign [dict get $estimate $name] x y
    for {set band [expr {($y - $window) / $window}]} {$band <= ($y + $window) / $window} {incr band} {
        if {![dict exists $fill $band]} continue
        set kept {}
        foreach inst [dict get $fill $band] {
            if {[dict exists $taken $inst]} continue
            set box [$inst getBBox]
            if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || \
                [$box yMax] < $y - $window || [$box yMin] > $y + $window} {
                lappend kept $inst
                continue
            }
            lassign [$inst getLocation] fill_x fill_y
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $fill_x $fill_y [$inst getOrient] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict set taken $inst 1
            odb::dbInst_destroy $inst
        }
        dict set fill $band $kept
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
# Fill back where no new cell stands
# ----------------------------------------------------------------------

set rows {}
foreach name [dict keys $new_cells] {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
set under_new 0
foreach entry $removed_fill {
    lassign $entry name master x y orient x_min y_min x_max y_max
    set overlap 0
    if {[dict exists $rows $y_min]} {
        foreach span [dict get $rows $y_min] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} { set overlap 1; break }
        }
    }
    if {$overlap} { incr under_new; continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
}
filler_placement $fill_masters
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Start cells go back to the status they had, and none may have moved
set moved {}
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $entry location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
    $inst setPlacementStatus $status
}
check_placement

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
    [format "fill taken out            %6d" [llength $removed_fill]] \
    [format "fill under new cells      %6d" $under_new] \
    [format "fill put back             %6d" $restored] \
    [format "start cells moved         %6d" [llength $moved]]]
foreach line $lines { puts $report $line; puts "stage eco_place: $line" }
foreach name $moved { puts $report "  moved $name" }
close $report
if {[llength $moved]} { error "[llength $moved] start cells moved" }

source flow/save.tcl
