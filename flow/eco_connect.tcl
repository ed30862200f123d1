# ----------------------------------------------------------------------
# eco_connect.tcl    New sinks on clock leaves and scan chains
# ----------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set eco   $::env(ECO_BUILD)

set new_cells {}
set clock_sinks {}
set file [open $eco/eco_netlist.changes]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        new_cell   { dict set new_cells [lindex $line 1] 1 }
        clock_sink { lappend clock_sinks [lrange $line 1 end] }
    }
}
close $file
set changed {}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets of a buffer tree below a root that feed registers or macros, with
# the place of their driver. A net that feeds only clock gates is not a
# leaf, since the gates' own sinks hang a level further down.
proc leaves {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
            } elseif {![$master isSequential]} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        set place {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set place [center [$iterm getInst]] }
        }
        foreach bterm [$net getBTerms] {
            if {$place eq ""} { set place [center [lindex [$bterm getBPins] 0]] }
        }
        if {$place ne ""} { lappend found [list $net $place] }
    }
    return $found
}

proc nearest {candidates place} {
    set best {}
    set best_distance inf
    foreach candidate $candidates {
        set d [distance [lindex $candidate end] $place]
        if {$d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# A new sink of a start clock takes the leaf of its tree nearest to it.
# New load gates drive their own sinks and stand beside them.
set trees {}
set clock_report {}
foreach sink $clock_sinks {
    lassign $sink name pin root_name
    set inst [$block findInst $name]
    if {![dict exists $trees $root_name]} {
        dict set trees $root_name [leaves [$block findNet $root_name]]
    }
    set leaf [nearest [dict get $trees $root_name] [center $inst]]
    set net [lindex $leaf 0]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        for {set level 0} {$level < $::env(ECO_GATE_CLIMB)} {incr level} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![is_buffer $driver]} break
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    join_net [$inst findITerm $pin] $net
    dict set changed [$net getName] 1
    lappend clock_report [format "  %-50s %-6s %s %.1f um" $name $pin [$net getName] \
        [expr {[distance [lindex $leaf 1] [center $inst]] / double([$block getDefUnits])}]]
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set scan_leaves [leaves [[$block findBTerm scan_en] getNet]]
set scan_flops {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    set se [$inst findITerm SE]
    if {$se eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set net [lindex [nearest $scan_leaves [center $inst]] 0]
    join_net $se $net
    dict set changed [$net getName] 1
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A chain is walked from its scan input to each SI pin, through the
# buffers and inverter pairs that repair put on the shared QN nets.
proc chain_walk {block chain} {
    set flops {}
    set seen {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next {}
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { lappend queue [output_net $inst] }
            }
        }
        if {$next eq "" || [dict exists $seen $next]} break
        dict set seen $next 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Chains of the main clock in the plan
set chain $::env(SCAN_FIRST_CHAIN)
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    for {set k 0} {$k < $count} {incr k} {
        if {$clock eq "clk_core"} { dict set chains $chain [chain_walk $block $chain] }
        incr chain
    }
}
set lengths_before {}
dict for {chain flops} $chains { dict set lengths_before $chain [llength $flops] }

# Each new flop goes in front of the nearest flop of a chain that stays
# within the spread of the shortest one. It takes that flop's SI net and
# drives its SI pin, which carries scan data alone, so no functional
# load is moved.
set spread $::env(ECO_CHAIN_SPREAD)
set lengths $lengths_before
set stitched {}
foreach inst $scan_flops {
    set place [center $inst]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set best {}
    set best_distance inf
    dict for {chain flops} $chains {
        if {[dict get $lengths $chain] + 1 > $shortest * (1 + $spread)} continue
        foreach flop $flops {
            set d [distance [center $flop] $place]
            if {$d < $best_distance} {
                set best [list $chain $flop]
                set best_distance $d
            }
        }
    }
    lassign $best chain after
    set scan_in [$after findITerm SI]
    set net [$scan_in getNet]
    set output [[$inst findITerm QN] getNet]
    join_net [$inst findITerm SI] $net
    join_net $scan_in $output
    dict set changed [$net getName] 1
    dict set changed [$output getName] 1
    dict incr lengths $chain
    set flops [dict get $chains $chain]
    dict set chains $chain [linsert $flops [lsearch -exact $flops $after] $inst]
    lappend stitched [format "  %-50s chain %d before %s" [$inst getName] $chain [$after getName]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lengths_after {}
dict for {chain flops} $chains { dict set lengths_after $chain [llength [chain_walk $block $chain]] }
set low  [tcl::mathfunc::min {*}[dict values $lengths_after]]
set high [tcl::mathfunc::max {*}[dict values $lengths_after]]

set report [open $::env(RESULTS)/reports/eco_connect.rpt w]
set lines [list \
    [format "clock sinks joined        %6d" [llength $clock_sinks]] \
    [format "scan flops stitched       %6d" [llength $stitched]] \
    "chains before             [dict values $lengths_before]" \
    "chains after              [dict values $lengths_after]" \
    [format "chain spread              %6.1f%%" [expr {100.0 * ($high - $low) / $low}]]]
foreach line $lines { puts $report $line; puts "stage eco_connect: $line" }
puts $report "\nclock sinks (pin, leaf net, distance to its driver)"
foreach line $clock_report { puts $report $line }
puts $report "\nscan"
foreach line $stitched { puts $report $line }
close $report
if {$high > $low * (1 + $spread)} { error "chains spread beyond $spread" }

set file [open $eco/eco_connect.changes w]
foreach net [lsort [dict keys $changed]] { puts $file [list changed_net $net] }
close $file

source flow/save.tcl
