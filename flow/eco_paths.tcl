# ----------------------------------------------------------------------
# eco_paths.tcl    Named paths of the statistics ECO
# ----------------------------------------------------------------------

# Worst setup slack of each new path group at the slow corner. Sourced by
# the ECO stages once their parasitics are in place.
proc eco_group_slack {from to} {
    set arguments [list -path_delay max -corner slow -group_path_count 1 -format end]
    if {[llength $from]} { lappend arguments -from $from }
    lappend arguments -to $to
    with_output_to_variable text [list report_checks {*}$arguments]
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> value]} {
            set slack $value
            break
        }
    }
    return $slack
}

proc eco_cells {patterns} { return [get_cells -quiet $patterns] }

proc eco_pins {patterns pin} {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} { return {} }
    return [get_pins -quiet -of_objects $cells -filter "name == $pin"]
}

proc report_eco_paths {stage report target} {
    set counters {u_counters.merge_count* u_counters.writeback_count*}
    set groups [list \
        "coalescer to bank bits"   {}                                             [eco_pins {u_spine.g_bank*.u_coalescer.*_bit$*} D] \
        "bank bits to sum stage"   [eco_cells {u_spine.g_bank*.u_coalescer.*_bit$*}] [eco_pins {u_spine.*_sum*} D] \
        "sum stage to counters"    [eco_cells {u_spine.*_sum*}]                    [eco_pins $counters D] \
        "counter increments"       [eco_cells $counters]                           [eco_pins $counters D] \
        "sum stage to load gates"  [eco_cells {u_spine.*_sum*}]                    [eco_pins {u_counters.u_*_gate.u_cell} ENA] \
        "clear to counters"        [eco_cells {u_core_regs.state*}]                [eco_pins {u_counters.*} D] \
        "read mux"                 {}                                             [eco_pins {u_core_regs.xfer_rdata*} D] \
        "register block state"     {}                                             [eco_pins {u_core_regs.state*} D]]
    set lines [list [format "%-26s %10s %10s" "path group" "slack ps" "target ps"]]
    set failed 0
    foreach {name from to} $groups {
        if {![llength $to]} {
            lappend lines [format "%-26s %10s %10s" $name "none" $target]
            incr failed
            continue
        }
        set slack [eco_group_slack $from $to]
        if {$slack eq "" || $slack < $target} { incr failed }
        lappend lines [format "%-26s %10s %10s" $name $slack $target]
    }
    set file [open $report w]
    foreach line $lines {
        puts $file $line
        puts "stage $stage: $line"
    }
    close $file
    return $failed
}
