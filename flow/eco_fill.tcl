# ----------------------------------------------------------------------
# eco_fill.tcl    Fill opened around new cells and put back
# ----------------------------------------------------------------------

# Fill is what the final stage's filler placement put in: spacers and
# decaps with a DIST source. Taps and every other cell stay.
set fill_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

proc is_fill {inst} {
    global fill_masters
    if {[$inst getSourceType] ne "DIST"} { return 0 }
    foreach pattern $fill_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every cell but the new ones is locked, and its place and status kept
proc lock_start {block new_cells window} {
    global start fill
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
}

# Fill within the window around each place is taken out
proc open_fill {places window} {
    global fill removed_fill
    set removed_fill {}
    set taken {}
    foreach place $places {
        lassign $place x y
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
    return [llength $removed_fill]
}

# Taken fill goes back wherever no new cell stands, the gaps beside new
# cells are filled again, and start cells get their status back. Returns
# the fill left out and the start cells that moved.
proc close_fill {block new_cells} {
    global fill_masters removed_fill start
    set rows {}
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set db [ord::get_db]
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
    }
    filler_placement $fill_masters
    global_connect

    set moved {}
    dict for {name entry} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $entry location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
        $inst setPlacementStatus $status
    }
    check_placement
    return [list $under_new $moved]
}

# Changes that the earlier stages listed
proc read_changes {files} {
    set changes {new_cell {} changed_net {} clock_sink {} removed_cell {}}
    foreach path $files {
        if {![file exists $path]} continue
        set file [open $path]
        while {[gets $file line] >= 0} {
            dict set changes [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
        }
        close $file
    }
    return $changes
}

# Repair sees only the new cells and the changed nets. Every start cell
# and every other net is held until release_scope.
proc hold_scope {block new_cells changed} {
    global held_insts held_nets
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch] || [is_fill $inst]} continue
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[dict exists $changed [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

proc release_scope {} {
    global held_insts held_nets
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }
}

# Nets of the new cells count as changed
proc add_cell_nets {block new_cells changed} {
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
        }
    }
    return $changed
}
