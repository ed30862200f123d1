# ----------------------------------------------------------------------
# grid_report.tcl    Peak and idle power and static drop of one level
# ----------------------------------------------------------------------

set level    $::env(LEVEL)
set report   $::env(REPORT)
set figures  $::env(FIGURES)
set supply   $::env(SUPPLY)
set scale    $::env(PEAK_SCALE)
set limit    $::env(IR_LIMIT_PCT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set lines    {}
set failures 0
proc verdict {ok rule text} {
    global failures lines
    set line [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
    puts $line
    lappend lines $line
    if {!$ok} { incr failures }
}
proc note {rule text} {
    global lines
    set line [format "INFO %-18s %s" $rule $text]
    puts $line
    lappend lines $line
}
proc finish {} {
    global failures lines report
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    exit [expr {$failures ? 1 : 0}]
}
set results {}
proc figure {name value} {
    global results
    dict set results $name $value
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set sources $::env(SOURCES)
set source_files {}
if {$sources ne "pins"} {
    foreach net {VDD VSS} { lappend source_files [format $sources $net] }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC) $::env(PEAK_ACTIVITY) \
                  $::env(IDLE_ACTIVITY) $source_files $platform/setRC.tcl $platform/rcx_patterns.rules] {
    if {![file readable $file]} {
        verdict 0 inputs "cannot read $file"
        finish
    }
}

# The layout can be replaced by a newer run while this one reads it
proc layout_hash {} {
    set path [file join [file dirname $::env(DEF)] final.hash]
    if {![file readable $path]} { return none }
    set file [open $path]
    gets $file hash
    close $file
    return $hash
}
set hash [layout_hash]
figure layout $::env(DEF)
figure layout_hash $hash

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Tile clock
# ----------------------------------------------------------------------

# The top's root gate stops a tile's clock, and STA gives a clock net
# the clock's own rate whatever activity is set on it. At the tile each
# clock is therefore redefined for each run at the rate and duty that
# the RTL shows at its port. A stopped clock gets a period of 1 ms,
# because a clock can't have none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}
if {$level eq "tile"} {
    set period [get_property [lindex [all_clocks] 0] period]
    set_power_activity -input -density [expr {0.1 / $period}] -duty 0.5
}
set stopped_period [expr {1e-3 / [sta::time_ui_sta 1.0]}]

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Register outputs, clock gate outputs, SRAM outputs and input ports
# take the RTL's activity of the same name. Everything else, clock
# trees below the gates included, is propagated from these.
set prefix $::env(ACTIVITY_PREFIX)
set per_ps [sta::time_ui_sta 1.0]

proc load_activity {path} {
    set table {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields name density duty
        if {[llength $fields] != 3 || $name eq "" || ![string is double -strict $density]
            || ![string is double -strict $duty]} {
            verdict 0 activity "line $number of $path not understood: $line"
            finish
        }
        dict set table $name [list $density $duty]
    }
    close $file
    return $table
}

proc rtl_name {cell} {
    global prefix
    set name [string map {/ . \\ {}} [get_full_name $cell]]
    regsub {\$_[A-Za-z0-9_]*_$} $name {} name
    return $prefix$name
}

set annotated {}
proc annotate {pins entry inverted} {
    global per_ps annotated
    lappend annotated {*}$pins
    lassign $entry density duty
    if {$inverted} { set duty [expr {1.0 - $duty}] }
    set_power_activity -pins $pins -density [expr {$density * $per_ps}] -duty $duty
}

proc apply_activity {table} {
    global prefix per_ps clock_ports stopped_period annotated level
    if {[llength $annotated]} { unset_power_activity -pins $annotated }
    set annotated {}
    unset_power_activity -input_ports [all_inputs -no_clocks]
    set count {registers 0 registers_named 0 gates 0 gates_named 0 ports 0 ports_named 0
               clock_ports 0 clock_ports_named 0 macros_named 0}

    foreach port [all_inputs] {
        set name [get_full_name $port]
        set clock [dict exists $clock_ports $name]
        dict incr count ports
        if {$clock} { dict incr count clock_ports }
        if {![dict exists $table $prefix$name]} continue
        lassign [dict get $table $prefix$name] density duty
        dict incr count ports_named
        if {!$clock} {
            set_power_activity -input_ports $port -density [expr {$density * $per_ps}] -duty $duty
            continue
        }
        dict incr count clock_ports_named
        if {$level ne "tile"} continue
        if {$density > 0.0} {
            set period [expr {2.0 / ($density * $per_ps)}]
        } else {
            set period $stopped_period
            set duty 0.5
        }
        create_clock -name [dict get $clock_ports $name] -period $period \
            -waveform [list 0 [expr {$period * $duty}]] $port
        set_propagated_clock [get_clocks [dict get $clock_ports $name]]
    }

    foreach cell [all_registers -cells] {
        dict incr count registers
        set name [rtl_name $cell]
        if {![dict exists $table $name]} continue
        dict incr count registers_named
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            annotate $pin [dict get $table $name] [string match *QN [get_full_name $pin]]
        }
    }

    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        dict incr count gates
        set name [rtl_name $cell].GCLK
        if {![dict exists $table $name]} continue
        dict incr count gates_named
        annotate [get_pins -of_objects $cell -filter "direction == output"] [dict get $table $name] 0
    }

    foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set name "[rtl_name $cell].[get_property $pin lib_pin_name]"
            if {[dict exists $table $name]} {
                annotate $pin [dict get $table $name] 0
                dict incr count macros_named
            }
        }
    }
    return $count
}

# Power of the level's own standard cells in mW. SRAMs and tiles are
# the Macro group, which is left out.
proc level_power {} {
    with_output_to_variable text { report_power -digits 6 }
    set groups {}
    foreach group {Total Macro Pad} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
            || ![string is double -strict $total] || ![string is double -strict $leakage]} {
            return ""
        }
        dict set groups $group [list $total $leakage]
    }
    set cells_mw   [expr {1e3 * ([lindex [dict get $groups Total] 0] - [lindex [dict get $groups Macro] 0]
                                  - [lindex [dict get $groups Pad] 0])}]
    set leakage_mw [expr {1e3 * ([lindex [dict get $groups Total] 1] - [lindex [dict get $groups Macro] 1]
                                  - [lindex [dict get $groups Pad] 1])}]
    return [list $cells_mw $leakage_mw [expr {1e3 * [lindex [dict get $groups Macro] 0]}]]
}

set runs {}
foreach {run path} [list peak $::env(PEAK_ACTIVITY) idle $::env(IDLE_ACTIVITY)] {
    set count [apply_activity [load_activity $path]]
    set power [level_power]
    if {$power eq ""} {
        verdict 0 power_$run "no Total, Macro or Pad line in the power report"
        finish
    }
    lassign $power cells leakage macros
    dict set runs $run $cells
    figure ${run}_mw [format %.3f $cells]
    figure ${run}_leakage_mw [format %.3f $leakage]
    dict for {key value} $count { figure ${run}_$key $value }

    set registers [dict get $count registers]
    set gates [dict get $count gates]
    set named_pct [expr {$registers ? 100.0 * [dict get $count registers_named] / $registers : 0.0}]
    set gates_pct [expr {$gates ? 100.0 * [dict get $count gates_named] / $gates : 100.0}]
    set clocks_ok [expr {[dict get $count clock_ports_named] == [dict get $count clock_ports]}]
    verdict [expr {$named_pct >= 90.0 && $gates_pct >= 90.0 && $clocks_ok}] activity_$run [format \
        "%d of %d registers, %d of %d clock gates, %d of %d inputs (%d of %d clocks) named in the RTL run" \
        [dict get $count registers_named] $registers [dict get $count gates_named] $gates \
        [dict get $count ports_named] [dict get $count ports] [dict get $count clock_ports_named] \
        [dict get $count clock_ports]]
    note power_$run [format "%.3f mW in standard cells (leakage %.3f mW), macros %.3f mW by their Liberty left out" \
        $cells $leakage $macros]
}
set idle_ratio [expr {100.0 * [dict get $runs idle] / [dict get $runs peak]}]
figure idle_ratio_pct [format %.1f $idle_ratio]
note idle_ratio [format "idle %.1f%% of peak" $idle_ratio]

# The peak run is applied again for the drop
apply_activity [load_activity $::env(PEAK_ACTIVITY)]

# ----------------------------------------------------------------------
# Stated power
# ----------------------------------------------------------------------

# SRAMs draw their stated full-access power and the tiles their own
# level's peak, in place of what their Liberty views give
set stated $::env(STATED_POWER)
set stated_total 0.0
set stated_count {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ref [[$inst getMaster] getName]
    if {![dict exists $stated $ref]} {
        verdict 0 stated_power "no stated power for the macro $ref"
        finish
    }
    set mw [dict get $stated $ref]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set stated_total [expr {$stated_total + $mw}]
    dict incr stated_count $ref
}
set estimate [expr {$stated_total > 0.0}]
figure stated_macro_mw [format %.3f $stated_total]
figure load_mw [format %.3f [expr {[dict get $runs peak] + $stated_total}]]
figure estimate $estimate
if {$estimate} {
    set parts {}
    dict for {ref number} $stated_count { lappend parts "$number x $ref at [dict get $stated $ref] mW" }
    note stated_power [format "%.3f mW stated: %s" $stated_total [join $parts ", "]]
}

# ----------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------

# The session starts with no resistance on any layer. The platform's RC
# script gives M1 to M7 and the vias. It has none for M8 and M9, which
# take the extraction rules' value at their minimum width.
source $platform/setRC.tcl

set rules [open $platform/rcx_patterns.rules]
set rule_resistance {}
set metal ""
while {[gets $rules line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0\s*$} $line -> metal]} continue
    if {$metal ne "" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> a b c resistance]} {
        dict set rule_resistance $metal $resistance
        set metal ""
    }
}
close $rules

set from_rules {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getResistance] > 0.0} continue
    set routing_level [$layer getRoutingLevel]
    if {![dict exists $rule_resistance $routing_level] || [dict get $rule_resistance $routing_level] <= 0.0} continue
    set_layer_rc -layer [$layer getName] -resistance [dict get $rule_resistance $routing_level]
    lappend from_rules [format "%s %.3f" [$layer getName] [$layer getResistance]]
}
note layer_resistance "ohm a square from the extraction rules: [join $from_rules {, }]"

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# A tile is fed along its supply pins, at a point every micron on the
# centre line of each pin shape. The cluster is fed at the bumps' points.
proc pin_sources {net path} {
    global supply
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $path w]
    set points 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x0 [expr {[$box xMin] / $dbu}]
                set y0 [expr {[$box yMin] / $dbu}]
                set x1 [expr {[$box xMax] / $dbu}]
                set y1 [expr {[$box yMax] / $dbu}]
                set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
                set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
                for {set step 0.5} {$step < $length} {set step [expr {$step + 1.0}]} {
                    set x [expr {$horizontal ? $x0 + $step : ($x0 + $x1) / 2.0}]
                    set y [expr {$horizontal ? ($y0 + $y1) / 2.0 : $y0 + $step}]
                    puts $file [format "%.3f, %.3f, 0.2, %s" $x $y $voltage]
                    incr points
                }
            }
        }
    }
    close $file
    return $points
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    if {$sources eq "pins"} {
        set source_file [file rootname $report]_${net}_pins.csv
        if {[pin_sources $net $source_file] == 0} {
            verdict 0 ir_$net "no $net pin shapes to feed the grid from"
            continue
        }
    } else {
        set source_file [format $sources $net]
    }
    set voltages [file rootname $report]_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltages

    if {![file readable $voltages]} {
        verdict 0 ir_$net "no voltage file from the grid analysis"
        continue
    }
    set file [open $voltages]
    gets $file
    set worst ""
    set worst_inst ""
    set terminals 0
    set unparsed 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {[llength $fields] < 6 || ![string is double -strict $volts]} {
            incr unparsed
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set worst_inst [lindex $fields 0]
        }
        incr terminals
    }
    close $file
    if {$unparsed || $worst eq ""} {
        verdict 0 ir_$net "$unparsed lines not understood and $terminals terminals in $voltages"
        continue
    }

    # Static drop is linear in current, so the drop at the scaled power
    # is the peak drop times the scale
    set peak_mv    [expr {$worst * 1e3}]
    set scaled_mv  [expr {$peak_mv * $scale}]
    set scaled_pct [expr {100.0 * $scaled_mv / ($supply * 1e3)}]
    figure ir_${net}_peak_mv [format %.2f $peak_mv]
    figure ir_${net}_mv [format %.2f $scaled_mv]
    figure ir_${net}_pct [format %.3f $scaled_pct]
    figure ir_${net}_pass [expr {$scaled_pct <= $limit}]
    verdict [expr {$scaled_pct <= $limit}] ir_$net [format \
        "%s%.2f mV at peak, %.2f mV (%.3f%% of %.2f V) at %.2f times peak, worst of %d terminals at %s, at most %s%%" \
        [expr {$estimate ? "estimate, " : ""}] $peak_mv $scaled_mv $scaled_pct $supply $scale $terminals \
        $worst_inst $limit]
}
figure ir_limit_pct $limit
figure supply_v $supply
figure scale $scale

set replaced [expr {[layout_hash] ne $hash}]
figure layout_replaced $replaced
if {$replaced} {
    verdict 0 layout "the layout was replaced during the run"
}

set file [open $figures w]
dict for {name value} $results { puts $file "$name $value" }
close $file
finish
