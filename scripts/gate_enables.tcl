# ----------------------------------------------------------------------
# gate_enables.tcl    Setup slack of every clock gate enable
# ----------------------------------------------------------------------

source scripts/clock_sinks.tcl

# The report runs in a procedure, so that a flow stage which sources it
# keeps its own variables
proc report_gate_enables {report min_slack} {
    set corner slow
    set lines {}
    set failures {}

    set gates [get_cells -quiet -hier -filter "ref_name =~ ICG*"]
    if {![llength $gates]} {
        lappend failures "FAIL no clock gate in the design"
        return [gate_enables_finish $report $lines $failures]
    }

    # Latency below each gate
    # With ideal clocks every register is clocked at the clock's edge,
    # and so is the gate. Its clock pin is given the latency that the
    # tree will put between it and its sinks, taken back, so that the
    # enable check sees the gate as early as the built tree will clock
    # it. Behind the tree the arrivals are the tree's own.
    set propagated [get_property [get_clocks clk_core] is_propagated]
    array set below {}
    if {!$propagated} {
        if {![info exists ::env(GATE_LATENCY_TABLE)] || ![file readable $::env(GATE_LATENCY_TABLE)]} {
            lappend failures "FAIL ideal clocks and no table of latencies below the gates"
            return [gate_enables_finish $report $lines $failures]
        }
        set file [open $::env(GATE_LATENCY_TABLE)]
        foreach entry [split [read $file] \n] {
            if {[string match "#*" $entry] || [string trim $entry] eq ""} continue
            if {[lindex $entry 0] eq "default"} {
                set below(default,[lindex $entry 1]) [lindex $entry 2]
            } else {
                set below([lindex $entry 0]) [lindex $entry 2]
            }
        }
        close $file
        lappend lines "ideal clocks, latencies below the gates from $::env(GATE_LATENCY_TABLE)"
    } else {
        lappend lines "propagated clocks, arrivals of the built tree"
    }

    # Enable slack
    set rows {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set kind [lindex [gate_sinks $gate] 0]
        set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
        set latency_text [format "%7s %-12s" "" tree]
        if {!$propagated} {
            if {[info exists below($name)]} {
                set latency $below($name)
                set origin measured
            } elseif {[info exists below(default,$kind)]} {
                set latency $below(default,$kind)
                set origin "$kind default"
            } else {
                lappend failures "FAIL $name ($kind): no latency in the table"
                continue
            }
            set_clock_latency [expr {-$latency}] $clock_pin
            set latency_text [format "%7.1f %-12s" [expr {-$latency}] $origin]
        }
        set enable [get_pins -of_objects $gate -filter "name == ENA"]
        set path [lindex [find_timing_paths -to $enable -path_delay max -corner $corner -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] eq "INF"} {
            lappend failures "FAIL $name: enable not timed"
            continue
        }
        set slack [get_property $path slack]
        lappend rows [list $slack $name [format "%-62s %-6s %s %8.1f  %s" $name $kind $latency_text $slack \
            [get_full_name [get_property $path startpoint]]]]
    }

    # The latencies are taken off again, so that a flow stage that
    # sourced this goes on with its clocks as they were
    if {!$propagated} {
        foreach gate $gates { unset_clock_latency [get_pins -of_objects $gate -filter "name == CLK"] }
    }

    lappend lines "setup at the $corner corner, least slack $min_slack ps" ""
    lappend lines [format "%-62s %-6s %7s %-12s %8s  %s" gate kind latency origin slack "enable launched by"]
    set rows [lsort -real -index 0 $rows]
    foreach row $rows { lappend lines [lindex $row 2] }
    lappend lines ""
    if {[llength $rows]} {
        lassign [lindex $rows 0] worst worst_name
        lappend lines [format "gate enables: %d gates, worst %.1f ps at %s" [llength $rows] $worst $worst_name]
        foreach row $rows {
            lassign $row slack name
            if {$slack < $min_slack} {
                lappend failures [format "FAIL %s: enable slack %.1f ps below %s ps" $name $slack $min_slack]
            }
        }
    }
    if {![llength $failures]} {
        lappend lines [format "PASS enables: %d gates at %s ps or more" [llength $rows] $min_slack]
    }
    return [gate_enables_finish $report $lines $failures]
}

proc gate_enables_finish {report lines failures} {
    set file [open $report w]
    puts $file [join [concat $lines $failures] \n]
    close $file
    foreach line [concat $lines $failures] {
        if {[regexp {^(FAIL|PASS|gate enables:)} $line]} { puts $line }
    }
    return [llength $failures]
}

if {[report_gate_enables $::env(GATE_REPORT) $::env(GATE_MIN_SLACK)]} { exit 1 }
