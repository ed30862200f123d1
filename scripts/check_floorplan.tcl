# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------
# Reads CHECK_DB (or CHECK_DEF with the platform LEFs) and the level's
# flow settings from the environment. Prints a PASS or FAIL line for
# each rule and exits 1 if any rule fails or cannot be judged.

set failures 0
set lines {}
proc verdict {ok rule text} {
    global failures lines
    set line [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
    puts $line
    lappend lines $line
    if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set level $::env(LEVEL)
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { return [expr {$value / $::dbu}] }

# ----------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------

# The placed netlist leaves room for the growth that the tree and
# repair bring, so that the routed block lands at the target. Taps,
# port buffers and slew repair are already placed here, so the placed
# tile may stand anywhere up to the routed target.
set cell_area  0.0
set macro_area 0.0
set macros     {}
set flops      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} { lappend flops $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
# The top's free core is set by the tiles and channels, so only the
# upper bound holds there.
set target $::env(UTILIZATION)
set low    [expr {$level eq "tile" ? $target / 1.24 - 0.05 : 0.0}]
set high   [expr {$level eq "tile" ? $target : $target / 1.08}]
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "placed %.1f%% of the free core, window %.1f to %.1f%% for %.0f%% after 8 to 24%% growth" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target}]]

set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - $::env(ASPECT)) <= 0.02 * $::env(ASPECT)}] outline \
    [format "die %.2f x %.2f um, height to width %.3f against %s" [um [$die dx]] [um [$die dy]] $aspect $::env(ASPECT)]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No standard cell within the halo of a macro, and every cell in the core
set halo [expr {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne "" ? $::env(MACRO_HALO) : 0}]
set intruders {}
set outside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {round($halo * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
verdict [expr {![llength $outside]}] core \
    "[llength $outside] cells outside the core [lrange $outside 0 4]"
verdict [expr {![llength $intruders]}] keep_out \
    "[llength $intruders] cells within $halo um of [llength $macros] macros [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

# Edge of each port by its name; the first pattern that matches binds
if {$level eq "tile"} {
    set sides {* {bottom M5}}
} else {
    set sides {
        clk_core {north M5}
        fwd_*    {east M4}
        img_*    {south M7}
        *        {west M4}
    }
}
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern place} $sides { if {[string match $pattern $name]} { lassign $place want pin_layer; break } }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend unplaced $name; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edges {}
            if {[$box yMin] <= [$die yMin]} { lappend edges bottom south }
            if {[$box yMax] >= [$die yMax]} { lappend edges top north }
            if {[$box xMin] <= [$die xMin]} { lappend edges left west }
            if {[$box xMax] >= [$die xMax]} { lappend edges right east }
            if {$want ni $edges || $layer ne $pin_layer} { lappend wrong "$name:$layer:[join $edges /]" }
        }
    }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their edge or layer [lrange $wrong 0 4]"

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------

# Tiles: north row R0, south row MX. Accumulators alternate MY and R0
# along the spine, image SRAMs stand R0.
set bad_orient {}
if {$level eq "tile"} {
    verdict [expr {![llength $macros]}] macros "[llength $macros] macros in a logic-only tile"
} else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set accumulators {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        set orient [$macro getOrient]
        lassign [$macro getLocation] x y
        switch -glob $master {
            torp_tile {
                set want [expr {$y > $middle ? "R0" : "MX"}]
                if {$orient ne $want} { lappend bad_orient "[$macro getName]:$orient" }
            }
            fakeram_256x64 {
                if {$orient ne "R0"} { lappend bad_orient "[$macro getName]:$orient" }
            }
            fakeram_256x128 { lappend accumulators [list $x $orient [$macro getName]] }
        }
    }
    set index 0
    foreach entry [lsort -integer -index 0 $accumulators] {
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {[lindex $entry 1] ne $want} { lappend bad_orient "[lindex $entry 2]:[lindex $entry 1]" }
        incr index
    }
    verdict [expr {![llength $bad_orient]}] macro_orient \
        "[llength $macros] macros, [llength $bad_orient] turned wrong [lrange $bad_orient 0 4]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each chain is traced from its scan input through SI and QN to its
# scan output. Every scan flop sits in exactly one chain.
# Loads of a net, followed through the buffers and inverters that repair
# inserts, each with the number of inversions on the way
proc net_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set step [string match INV* $master]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend loads {*}[net_loads [$term getNet] [expr {$inverted + $step}]]
                }
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Ports reached from a net through buffers and inverters
proc net_ports {net} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend ports {*}[net_ports [$term getNet]] }
        }
    }
    return $ports
}

set seen {}
set chains {}
set tile_chains 0
set broken {}
set ends_on_sync {}
set index 0
while {[set in_term [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
        set net [$in_term getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} { lappend broken "$index:open"; break }
        if {"scan_out\[$index\]" in [net_ports $net]} break
        set next ""
        set through ""
        foreach load [net_loads $net] {
            set load [lindex $load 0]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SI"} { set next [$load getInst]; break }
            # A tile's chain passes through its block
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit] && [[[$load getInst] getMaster] isBlock]} {
                set through [[$load getInst] findITerm "scan_out\[$bit\]"]
                break
            }
        }
        if {$through ne ""} {
            set net [$through getNet]
            incr tile_chains
            continue
        }
        if {$next eq ""} { lappend broken "$index:stops after $length"; break }
        if {[dict exists $seen [$next getName]]} { lappend broken "$index:loops"; break }
        dict set seen [$next getName] $index
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    # The chain must not end on the first stage of a synchronizer
    if {$last ne "" && [string match *stage1* $last]} { lappend ends_on_sync "$index:$last" }
    lappend chains $length
    incr index
}
set unchained 0
foreach flop $flops { if {![dict exists $seen [$flop getName]]} { incr unchained } }

set expected 0
foreach {clock count} $::env(SCAN_CHAINS) { incr expected $count }
verdict [expr {$index >= $::env(SCAN_FIRST_CHAIN) + $expected}] scan_ports \
    "$index scan ports for $::env(SCAN_FIRST_CHAIN) chains below and $expected of the level"
verdict [expr {![llength $broken]}] scan_trace "[llength $broken] chains broken [lrange $broken 0 4]"
verdict [expr {$unchained == 0}] scan_cover "[llength $flops] scan flops, $unchained in no chain"
verdict [expr {![llength $ends_on_sync]}] scan_ends "[llength $ends_on_sync] chains end on a synchronizer's first stage $ends_on_sync"

# clk_core chains balanced within 10% of the longest. The level's own
# chains start at SCAN_FIRST_CHAIN, in the order of the plan.
set first $::env(SCAN_FIRST_CHAIN)
set core_lengths {}
foreach {clock count} $::env(SCAN_CHAINS) {
    if {$clock eq "clk_core"} { set core_lengths [lsort -integer [lrange $chains $first [expr {$first + $count - 1}]]] }
    incr first $count
}
# At the top the tiles' own chains count too, from the tile's stitching
set block_lengths [expr {[info exists ::env(BLOCK_CHAIN_FLOPS)] ? $::env(BLOCK_CHAIN_FLOPS) : {}}]
if {$level ne "tile" && ![llength $block_lengths]} {
    verdict 0 scan_balance "no chain lengths of the tile given"
} elseif {[llength $core_lengths]} {
    set core_lengths [lsort -integer [concat $core_lengths $block_lengths]]
    set shortest [lindex $core_lengths 0]
    set longest  [lindex $core_lengths end]
    verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] scan_balance \
        "clk_core chains $shortest to $longest flops, [llength $block_lengths] of them in the tile"
} else {
    verdict 0 scan_balance "no clk_core chain found"
}

# scan_en reaches every SE pin, uninverted, through buffers alone
set reached 0
set inverted 0
foreach entry [net_loads [[$block findBTerm scan_en] getNet]] {
    lassign $entry load parity
    if {[[$load getMTerm] getName] ne "SE" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} continue
    if {$parity % 2} { incr inverted } else { incr reached }
}
verdict [expr {$reached == [llength $flops] && !$inverted}] scan_enable \
    "$reached of [llength $flops] SE pins on the scan_en tree, $inverted inverted"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# The flow's layers follow the specification's limits for the level
set limits [open $::env(LIMITS_FILE)]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer
set ok [expr {[info exists limit_layer] && $::env(MAX_ROUTING_LAYER) eq $limit_layer}]
verdict $ok routing_layers "flow routes up to $::env(MAX_ROUTING_LAYER), limit [expr {[info exists limit_layer] ? $limit_layer : {not found}}]"

set high_shapes {}
set top_number [string range $::env(MAX_ROUTING_LAYER) 1 end]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[regexp {^M(\d+)$} $layer -> n] && $n > $top_number} { lappend high_shapes "[$bterm getName]:$layer" }
            }
        }
    }
}
verdict [expr {![llength $high_shapes]}] signal_layers "[llength $high_shapes] signal pins above $::env(MAX_ROUTING_LAYER) [lrange $high_shapes 0 4]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set report [open $::env(CHECK_REPORT) w]
    puts $report [join $lines \n]
    close $report
}
if {$failures} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
puts "check_floorplan: all rules passed"
exit 0
