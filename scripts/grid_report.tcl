# ----------------------------------------------------------------------
# grid_report.tcl    Peak and idle power and static drop of one level
# ----------------------------------------------------------------------

set level    $::env(LEVEL)
set report   $::env(REPORT)
set figures  $::env(FIGURES)
set supply   $::env(SUPPLY)
set scale    $::env(PEAK_SCALE)
set limit    $::env(IR_LIMIT_PCT)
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

foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC) $::env(PEAK_ACTIVITY) $::env(IDLE_ACTIVITY)] {
    if {![file readable $file]} {
        verdict 0 inputs "cannot read $file"
        finish
    }
}
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Register outputs, clock gate outputs, SRAM outputs and input ports
# take the RTL's activity of the same name. Clock pins below a gate
# take the gate's activity, and a tile's registers that of the tile's
# clock pin, which the top gates. Everything else is propagated from
# these, and inputs that the RTL run does not name keep the default.
set prefix $::env(ACTIVITY_PREFIX)
set per_ps [sta::time_ui_sta 1.0]

proc load_activity {path} {
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name density duty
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

proc annotate {pins entry inverted} {
    global per_ps
    lassign $entry density duty
    if {$inverted} { set duty [expr {1.0 - $duty}] }
    set_power_activity -pins $pins -density [expr {$density * $per_ps}] -duty $duty
}

proc apply_activity {table} {
    global prefix level
    set count {registers 0 registers_named 0 gates 0 gates_named 0 clock_pins 0 ports 0 ports_named 0 macros_named 0}

    foreach port [all_inputs] {
        set name [get_full_name $port]
        dict incr count ports
        if {[dict exists $table $prefix$name]} {
            set_power_activity -input_ports $port -density [expr {[lindex [dict get $table $prefix$name] 0] * $::per_ps}] \
                -duty [lindex [dict get $table $prefix$name] 1]
            dict incr count ports_named
        }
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

    # A tile has no gate of its own: its clock pin is the top's gated clock
    if {$level eq "tile"} {
        set clock_key ${prefix}clk_core
        if {![dict exists $table $clock_key]} { return $count }
        foreach pin [all_registers -clock_pins] {
            annotate $pin [dict get $table $clock_key] 0
            dict incr count clock_pins
        }
    }

    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        dict incr count gates
        set name [rtl_name $cell].GCLK
        if {![dict exists $table $name]} continue
        dict incr count gates_named
        set gclk [get_pins -of_objects $cell -filter "direction == output"]
        annotate $gclk [dict get $table $name] 0
        foreach pin [all_fanout -from $gclk -flat] {
            if {[get_property $pin direction] ne "input"} continue
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $ref] || [get_property $pin lib_pin_name] eq "CLK"} {
                annotate $pin [dict get $table $name] 0
                dict incr count clock_pins
            }
        }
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

# Total power of the level's cells in mW, the tiles' views left out
proc level_power {} {
    with_output_to_variable text { report_power -digits 6 }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        return ""
    }
    set macros 0.0
    if {[regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> a b c macros]} {}
    return [list [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {$leakage * 1e3}]]
}

set runs {}
foreach {run path} [list peak $::env(PEAK_ACTIVITY) idle $::env(IDLE_ACTIVITY)] {
    set count [apply_activity [load_activity $path]]
    set power [level_power]
    if {$power eq ""} {
        verdict 0 power_$run "no Total line in the power report"
        finish
    }
    lassign $power total macros leakage
    dict set runs $run $total
    figure ${run}_mw [format %.3f $total]
    figure ${run}_macro_mw [format %.3f $macros]
    figure ${run}_leakage_mw [format %.3f $leakage]
    dict for {key value} $count { figure ${run}_$key $value }
    set named [expr {[dict get $count registers] ? 100.0 * [dict get $count registers_named] / [dict get $count registers] : 0}]
    verdict [expr {$named >= 90.0}] activity_$run [format \
        "%d of %d registers, %d of %d clock gates, %d of %d inputs named in the RTL run, %d clock pins below gates" \
        [dict get $count registers_named] [dict get $count registers] [dict get $count gates_named] [dict get $count gates] \
        [dict get $count ports_named] [dict get $count ports] [dict get $count clock_pins]]
    lappend lines [format "INFO %-18s %.3f mW (macros %.3f mW by their Liberty, leakage %.3f mW)" power_$run $total $macros $leakage]
}
set idle_ratio [expr {100.0 * [dict get $runs idle] / [dict get $runs peak]}]
figure idle_ratio_pct [format %.1f $idle_ratio]
lappend lines [format "INFO %-18s idle %.1f%% of peak" idle_ratio $idle_ratio]

# The peak run is applied again for the drop
apply_activity [load_activity $::env(PEAK_ACTIVITY)]

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# SRAMs draw their stated full-access power and the tiles their own
# level's peak, in place of what their Liberty views give
set stated $::env(STATED_POWER)
set stated_total 0.0
foreach cell [get_cells -filter "is_macro" *] {
    set ref [get_property $cell ref_name]
    if {![dict exists $stated $ref]} {
        verdict 0 stated_power "no stated power for the macro $ref"
        finish
    }
    set mw [dict get $stated $ref]
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$mw * 1e-3}]
    set stated_total [expr {$stated_total + $mw}]
}
figure stated_macro_mw [format %.3f $stated_total]

# M8 and M9 carry no resistance in the platform. They take the value of
# the layers below, as the flow and sign-off do.
foreach layer {M8 M9} {
    if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL"} {
        set_layer_rc -layer $layer -resistance 1.0025E-02 -capacitance 1.47030E-01
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources $::env(SOURCES)
foreach net {VDD VSS} {
    set options {}
    if {$sources ne "pins"} { lappend options -vsrc [format $sources $net] }
    set voltages [file rootname $report]_$net.csv
    file delete $voltages
    analyze_power_grid -net $net {*}$options -voltage_file $voltages

    if {![file readable $voltages]} {
        verdict 0 ir_$net "no voltage file from the grid analysis"
        continue
    }
    set file [open $voltages]
    gets $file
    set worst ""
    set nodes 0
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} { continue }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} { set worst $drop }
        incr nodes
    }
    close $file
    if {$worst eq ""} {
        verdict 0 ir_$net "no node voltages in $voltages"
        continue
    }

    # Static drop is linear in current, so the drop at the scaled power
    # is the peak drop times the scale
    set peak_mv   [expr {$worst * 1e3}]
    set scaled_mv [expr {$peak_mv * $scale}]
    set scaled_pct [expr {100.0 * $scaled_mv / ($supply * 1e3)}]
    figure ir_${net}_peak_mv [format %.2f $peak_mv]
    figure ir_${net}_mv [format %.2f $scaled_mv]
    figure ir_${net}_pct [format %.3f $scaled_pct]
    verdict [expr {$scaled_pct <= $limit}] ir_$net [format \
        "%.2f mV at peak, %.2f mV (%.3f%% of %.2f V) at %.2f times peak over %d pins, at most %s%%" \
        $peak_mv $scaled_mv $scaled_pct $supply $scale $nodes $limit]
}

set file [open $figures w]
dict for {name value} $results { puts $file "$name $value" }
close $file
finish
