# ----------------------------------------------------------------------
# eco_netlist.tcl    Netlist patch applied to the routed database
# ----------------------------------------------------------------------

source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set eco   $::env(ECO_BUILD)

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hierarchical names keep their bus brackets escaped in the database, as
# the start netlist's instances have them. A new instance named with bare
# brackets reads back from the DEF as a different name, so that its pins
# drop out of the extracted parasitics.
proc database_name {name} {
    return [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

# A reference names an old net by its driver's instance and pin, with some
# of its loads in reserve, because repair renamed nets and may have
# removed the driver.
proc resolve {words} {
    global block
    foreach {kind name pin} $words {
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isDoNotTouch]} { return [$bterm getNet] }
            continue
        }
        set inst [$block findInst [database_name $name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} { return [$iterm getNet] }
    }
    error "no net in the database for $words"
}

# Registers come in as scan flops, as the flow's swap makes them
proc scan_master {name} {
    global db
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
        return [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    return [$db findMaster $name]
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set references {}
set nets       {}
set added      {}
set rewired    {}
set lost       {}
set changed    {}
set clock_sinks {}

set scan_enable [[$block findBTerm scan_en] getNet]

proc target {kind tag} {
    global references nets block
    switch -- $kind {
        ref { return [dict get $references $tag] }
        net { return [dict get $nets $tag] }
    }
    error "unknown target $kind"
}

set file [open $eco/patch.txt]
while {[gets $file line] >= 0} {
    set words [lrange $line 1 end]
    switch -- [lindex $line 0] {
        ref {
            dict set references [lindex $words 0] [resolve [lrange $words 1 end]]
        }
        net {
            set name [lindex $words 0]
            if {[$block findNet $name] ne "NULL"} { error "net $name is already in the database" }
            dict set nets $name [odb::dbNet_create $block $name]
        }
        cell -
        register {
            lassign $words name master_name
            set name [database_name $name]
            if {[$block findInst $name] ne "NULL"} { error "instance $name is already in the database" }
            set master [scan_master $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            if {[$inst findITerm SE] ne "NULL"} { [$inst findITerm SE] connect $scan_enable }
            lappend added $inst
        }
        attach {
            lassign $words name pin kind tag extra
            set inst [find_inst $name]
            if {$kind eq "pin"} {
                set net [[[find_inst $tag] findITerm $extra] getNet]
            } else {
                set net [target $kind $tag]
            }
            # Clock pins on a start clock join its tree at the connection
            # stage, at the leaf nearest to the placed cell
            if {$kind eq "ref" && ($pin eq "CLK" || [$net getSigType] eq "CLOCK")} {
                lappend clock_sinks [list [database_name $name] $pin [$net getName]]
                continue
            }
            [$inst findITerm $pin] connect $net
            dict set changed [$net getName] 1
        }
        rewire {
            lassign $words name pin kind tag
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            set net [target $kind $tag]
            $iterm connect $net
            lappend rewired "$name/$pin"
            lappend lost $old
            dict set changed [$old getName] 1
            dict set changed [$net getName] 1
        }
        rewire_port {
            lassign $words name kind tag
            set bterm [$block findBTerm $name]
            set old [$bterm getNet]
            $bterm disconnect
            set net [target $kind $tag]
            $bterm connect $net
            lappend rewired "port $name"
            lappend lost $old
            dict set changed [$old getName] 1
            dict set changed [$net getName] 1
        }
        default { error "unknown patch line: $line" }
    }
}
close $file

# ----------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------

# Only logic goes: registers, macros, taps and the clock tree stay even
# where they drive nothing.
set removed {}
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc sweep {net} {
    global removed changed block
    if {[has_load $net]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set busy 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_load [$other getNet]]} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [[$other getNet] getName] }
        }
        lappend removed [list [$inst getName] [$master getName] [area_of $master]]
        odb::dbInst_destroy $inst
        foreach name [lsort -unique $inputs] {
            set input [$block findNet $name]
            if {$input eq "NULL"} continue
            dict set changed $name 1
            sweep $input
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset changed [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach net $lost { sweep $net }

# ----------------------------------------------------------------------
# Report against the goals, before any layout step
# ----------------------------------------------------------------------

set groups {}
set added_area 0.0
foreach inst $added {
    set master [$inst getMaster]
    set group [expr {[$master isSequential] ? ([string match ICG* [$master getName]] ? "load gates" : "registers") : "logic"}]
    dict incr groups $group
    set added_area [expr {$added_area + [area_of $master]}]
}
set removed_area 0.0
foreach entry $removed { set removed_area [expr {$removed_area + [lindex $entry 2]}] }

set cell_goal 1500
set area_goal 150.0
set report [open $::env(RESULTS)/reports/eco_netlist.rpt w]
set lines {}
lappend lines [format "%-28s %8s %12s" "" cells "area um2"]
lappend lines [format "%-28s %8d %12.2f" "added, gross" [llength $added] $added_area]
foreach group [lsort [dict keys $groups]] {
    lappend lines [format "  %-26s %8d" $group [dict get $groups $group]]
}
lappend lines [format "%-28s %8d %12.2f" "removed" [llength $removed] $removed_area]
lappend lines [format "%-28s %8d %12.2f" "net" [expr {[llength $added] - [llength $removed]}] \
    [expr {$added_area - $removed_area}]]
lappend lines [format "%-28s %8d %12.2f" "goal, gross" $cell_goal $area_goal]
lappend lines [format "%-28s %8d" "start pins rewired" [llength $rewired]]
set verdict [expr {[llength $added] <= $cell_goal && $added_area <= $area_goal ? "within the goals" : "OVER THE GOALS"}]
lappend lines "eco netlist: $verdict"
foreach line $lines { puts $report $line; puts "stage eco_netlist: $line" }
puts $report "\nrewired start pins"
foreach pin $rewired { puts $report "  $pin" }
puts $report "\nremoved cells"
foreach entry $removed { puts $report [format "  %-60s %-28s %6.3f" {*}$entry] }
close $report

# Changes for the later stages
set file [open $eco/eco_netlist.changes w]
foreach inst $added { puts $file [list new_cell [$inst getName]] }
foreach net [lsort [dict keys $changed]] { puts $file [list changed_net $net] }
foreach sink $clock_sinks { puts $file [list clock_sink {*}$sink] }
foreach entry $removed { puts $file [list removed_cell {*}$entry] }
close $file

source flow/save.tcl
