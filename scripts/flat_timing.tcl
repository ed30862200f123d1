# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the cluster with its tiles
# ----------------------------------------------------------------------

set corner     $::env(CORNER)
set mode       $::env(MODE)
set report     $::env(REPORT)
set skew_limit $::env(SKEW_LIMIT_PS)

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

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach file [concat $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TILE_SPEF) $::env(TOP_SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        verdict 0 inputs "cannot read $file"
        finish
    }
}

# One corner a session: with several loaded, generated clocks and block
# views take the slow corner's latency at the fast one.
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design torp_cluster

set tiles [lsort [lmap cell [get_cells -filter "ref_name == torp_tile" *] {get_full_name $cell}]]
set tile_cells 0
foreach tile $tiles { incr tile_cells [llength [get_cells $tile/*]] }
verdict [expr {[llength $tiles] == 8 && $tile_cells > 0}] hierarchy \
    "[llength $tiles] tiles linked, [expr {[llength $tiles] ? $tile_cells / [llength $tiles] : 0}] instances each"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }

# A driver whose net has no load (the unused carry outputs of adders)
# has no parasitics in the SPEF, and is not counted
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    verdict 0 parasitics "no annotation summary in the parasitic report"
    finish
}
set listed  0
set loaded  0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        verdict 0 parasitics "unparsed line in the parasitic report: $name"
        finish
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr loaded }
}
if {$listed != $unannotated} {
    verdict 0 parasitics "$unannotated drivers counted but $listed listed"
    finish
}
verdict [expr {$loaded == 0}] parasitics \
    "$loaded loaded drivers without parasitics ([expr {$unannotated - $loaded}] without loads left out)"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set detail [file rootname $report]

# Port budgets count from the top's register nearest the mean clock
# arrival, the one that sign-off picks with the tiles as macros. Read
# flat, the SDC's own helper would take the mean over every tile flop
# too, so the copy read here calls top_reference in its place.
proc top_reference {clock} {
    global tiles
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $tiles} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        # A register that the clock does not reach in this mode reads infinite
        if {[catch {expr {abs($early) < 1e6 && abs($late) < 1e6}} finite] || !$finite} continue
        dict set arrivals $name [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![dict size $arrivals]} { return [list -clock $clock] }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals {lindex $entry 1}]] / [dict size $arrivals]}]
    set ranked [lmap {name entry} $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] $name}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lassign [dict get $arrivals $nearest] pin arrival
    set ::references($clock) [list $nearest [dict size $arrivals] $mean $arrival]
    return [list -clock $clock -reference_pin $pin]
}

set file [open $::env(SDC)]
set constraints [read $file]
close $file
set calls [regsub -all {\mat_mean_arrival\M} $constraints top_reference constraints]
set file [open $detail.sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $detail.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The timer passes no rising edge through an integrated clock gate whose
# test enable is held at 1, so in shift mode every register behind a
# gate would go untimed. Each gate's test enable is held at 0 here
# instead, which leaves its enable free and times its clock arc. The
# gates are open in shift mode either way.
if {$mode eq "shift"} {
    set held 0
    foreach cell [get_fanout -from [get_ports clk_core] -flat -only_cells] {
        if {![get_property $cell is_clock_gate]} continue
        set test_enable [get_pins -quiet -of_objects $cell -filter "name == SE"]
        if {$test_enable eq ""} continue
        set_case_analysis 0 $test_enable
        incr held
    }
    verdict [expr {$held > 0}] shift_gates "test enable of $held clock gates held at 0 for timing in shift mode"
}

# A bad input of the check's own tests adds its annotations here
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
    source $::env(EXTRA_TCL)
    note extra_tcl "sourced $::env(EXTRA_TCL)"
}

set referenced [array names ::references]
verdict [expr {$calls > 0 && [llength $referenced] == $calls}] port_reference \
    "$calls port budget references in the SDC, [llength $referenced] taken from the top's registers"
foreach clock [lsort $referenced] {
    lassign $::references($clock) pin count mean arrival
    note port_reference [format "%s from %s at %.1f ps, the mean of %d top registers being %.1f ps" \
        $clock $pin $arrival $count $mean]
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    set slack [worst_slack -max]
    set tns   [total_negative_slack -max]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $detail.setup.rpt
    verdict [expr {$slack >= 0}] setup [format "WNS %.1f ps, TNS %.1f ps at %s in %s mode" $slack $tns $corner $mode]
} else {
    set slack [worst_slack -min]
    set tns   [total_negative_slack -min]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $detail.hold.rpt
    verdict [expr {$slack >= 0}] hold [format "WNS %.1f ps, TNS %.1f ps at %s in %s mode" $slack $tns $corner $mode]
}

# Paths across the tile boundary, each direction
report_checks -through [get_pins [lmap tile $tiles {format "%s/*" $tile}] -filter "direction == input"] \
    -path_delay min_max -group_path_count 8 -format full_clock_expanded > $detail.into_tiles.rpt
report_checks -through [get_pins [lmap tile $tiles {format "%s/*" $tile}] -filter "direction == output"] \
    -path_delay min_max -group_path_count 8 -format full_clock_expanded > $detail.from_tiles.rpt

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# A cell of the clk_core tree with an input beside the clock is a gate:
# the integrated gates at the tile roots and in the spine, and any logic
# gate on which the timer infers a gating check. Each is listed with the
# slack of its enable check under the derates and uncertainty above.
# Gates take no part in the register pairs below.
set gates {}
foreach cell [get_fanout -from [get_ports clk_core] -flat -only_cells] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] < 2} continue
    set clock_out 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { set clock_out 1 }
    }
    if {!$clock_out} continue

    set checks {}
    foreach pin $inputs {
        if {[sta::is_clock $pin]} continue
        set setup_slack [get_property $pin slack_max]
        set hold_slack  [get_property $pin slack_min]
        # An input held constant in this mode (the test enable) has no check
        if {[catch {expr {abs($setup_slack) < 1e6 && abs($hold_slack) < 1e6}} timed] || !$timed} continue
        lappend checks [format "%s setup %+.1f ps hold %+.1f ps" [get_name $pin] $setup_slack $hold_slack]
    }
    if {![llength $checks]} { set checks [list "no enable check in $mode mode"] }
    set kind [expr {[get_property $cell is_clock_gate] ? "integrated" : "inferred"}]
    lappend gates [format "%s (%s, %s) %s" [get_full_name $cell] [get_property $cell ref_name] $kind [join $checks ", "]]
}
foreach gate [lsort $gates] { note clock_gate $gate }

# ----------------------------------------------------------------------
# Clock skew through the hierarchy
# ----------------------------------------------------------------------

# Skew is the difference of clock arrival at the clock pins of two
# registers joined by a data path, on nominal delays. The derates come
# off here for the rest of the session, which leaves no reconvergence
# term, and an arrival holds no uncertainty. Arrivals are taken in the
# early and the late analysis, which differ by the pins' capacitance
# ranges, and a pair counts with the larger of its two differences.
unset_timing_derate

set falling [llength [all_registers -clock_pins -fall_clock clk_core]]
set level   [llength [all_registers -clock_pins -level_sensitive -clock clk_core]]
if {$falling || $level} {
    verdict 0 skew_registers "$falling falling-edge and $level level-sensitive registers on clk_core, which this check does not measure"
    finish
}

# Register clock pins of the top, the tiles and the SRAMs
set skew_start  [clock milliseconds]
set registers   {}
set top_count   0
set tile_count  0
set macro_count 0
set tiles_seen  {}
set unclocked   0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk_core] {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($early) < 1e6 && abs($late) < 1e6}} finite] || !$finite} {
        incr unclocked
        continue
    }
    lappend registers $name
    set clock_arrival(early,$name) $early
    set clock_arrival(late,$name)  $late
    set instance [$pin instance]
    set instance_of($name) $instance
    set register_of([get_full_name $instance]) $name

    set tile [lindex [split $name /] 0]
    if {$tile in $tiles} {
        incr tile_count
        if {$tile ni $tiles_seen} { lappend tiles_seen $tile }
    } elseif {[get_property $instance is_memory]} {
        incr macro_count
    } else {
        incr top_count
    }
}
verdict [expr {$top_count && $macro_count && [llength $tiles_seen] == [llength $tiles] && !$unclocked}] skew_registers \
    [format "%d clk_core register clock pins: %d top, %d in %d tiles, %d SRAM, %d not reached by the clock" \
        [llength $registers] $top_count $tile_count [llength $tiles_seen] $macro_count $unclocked]
if {![llength $registers]} { finish }

# Spread over every register clock pin
foreach analysis {late early} {
    set order [lsort -real -index 1 [lmap name $registers {list $name $clock_arrival($analysis,$name)}]]
    lassign [lindex $order 0]   earliest($analysis) low($analysis)
    lassign [lindex $order end] latest($analysis)   high($analysis)
    note skew_spread [format "%.1f ps over every register in %s arrivals: %s at %.1f ps, %s at %.1f ps" \
        [expr {$high($analysis) - $low($analysis)}] $analysis \
        $earliest($analysis) $low($analysis) $latest($analysis) $high($analysis)]
}

# Worst pair joined by a data path. A register can be in no pair wider
# than its distance to the earliest or the latest arrival, so registers
# are searched in decreasing order of that bound, each against the
# registers of its fan-in and fan-out, until the bound falls to the
# widest pair found. The pair is exact when the search ends there.
set ranked {}
foreach name $registers {
    set bound 0.0
    foreach analysis {late early} {
        set bound [tcl::mathfunc::max $bound \
            [expr {$high($analysis) - $clock_arrival($analysis,$name)}] [expr {$clock_arrival($analysis,$name) - $low($analysis)}]]
    }
    lappend ranked [list $bound $name]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

proc compare_pair {launch capture} {
    global clock_arrival worst
    foreach analysis {late early} {
        set difference [expr {abs($clock_arrival($analysis,$capture) - $clock_arrival($analysis,$launch))}]
        if {$difference > [lindex $worst 0]} { set worst [list $difference $launch $capture $analysis] }
    }
}

set worst        {0.0 {} {} late}
set searched     0
set pairs        0
set search_limit [expr {$::env(SKEW_SEARCH_S) * 1000}]
set timed_out    0
foreach entry $ranked {
    lassign $entry bound name
    if {$bound <= [lindex $worst 0]} break
    if {[clock milliseconds] - $skew_start > $search_limit} {
        set timed_out 1
        break
    }
    incr searched

    set inputs {}
    foreach pin [get_pins -of_objects $instance_of($name) -filter "direction == input"] {
        if {[get_full_name $pin] ne $name} { lappend inputs $pin }
    }
    if {[llength $inputs]} {
        foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
            set launch [get_full_name $pin]
            if {[info exists instance_of($launch)]} {
                compare_pair $launch $name
                incr pairs
            }
        }
    }

    set outputs [get_pins -of_objects $instance_of($name) -filter "direction == output"]
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
            set cell [get_full_name [$pin instance]]
            if {[info exists register_of($cell)]} {
                compare_pair $name $register_of($cell)
                incr pairs
            }
        }
    }
}
set search_time [expr {([clock milliseconds] - $skew_start) / 1000.0}]

lassign $worst difference launch capture analysis
if {$timed_out} {
    verdict 0 skew_pair [format "search stopped at %.0f s with %d of %d registers left, the widest pair so far %.1f ps" \
        $search_time [expr {[llength $registers] - $searched}] [llength $registers] $difference]
} elseif {$launch eq ""} {
    verdict 0 skew_pair "no two clk_core registers joined by a data path"
} else {
    verdict [expr {$difference <= $skew_limit}] skew_pair \
        [format "%.1f ps against %s ps at %s in %s mode, %s arrivals: %s at %.1f ps launches to %s at %.1f ps" \
            $difference $skew_limit $corner $mode $analysis \
            $launch $clock_arrival($analysis,$launch) $capture $clock_arrival($analysis,$capture)]
    report_checks -from [get_pins $launch] -to [get_pins -of_objects $instance_of($capture) -filter "direction == input"] \
        -path_delay min_max -format full_clock_expanded > $detail.skew_pair.rpt
}
note skew_search [format "%d of %d registers searched, %d pairs compared, %d clock gates left out, %.0f s" \
    $searched [llength $registers] $pairs [llength $gates] $search_time]

finish
