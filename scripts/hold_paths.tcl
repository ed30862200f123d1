# ----------------------------------------------------------------------
# hold_paths.tcl    Hold paths and clock arrivals of a stage
# ----------------------------------------------------------------------

source flow/load.tcl

set corner   fast
set margin   $::env(HOLD_MARGIN)
set worst    $::env(HOLD_WORST)
set report   $::env(HOLD_REPORT)
set lines    {}

proc line {text} {
    global lines
    lappend lines $text
}

proc finish {status} {
    global lines report
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    exit $status
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Global route is run again here without repair, so a tree database
# is timed as the global route stage's repair first sees it. An
# estimate hook may change the wire estimates before they are made.
set parasitics $::env(HOLD_PARASITICS)
if {[info exists ::env(HOLD_ESTIMATE_HOOK)] && $::env(HOLD_ESTIMATE_HOOK) ne ""} {
    source $::env(HOLD_ESTIMATE_HOOK)
}
switch -glob -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    *.spef {
        foreach spef_corner $corners { read_spef -corner $spef_corner $parasitics }
    }
    default {
        line "FAIL parasitics: unknown source $parasitics"
        finish 1
    }
}

line "stage $stage, database $::env(STAGE_IN), parasitics $parasitics"
if {[info exists ::env(HOLD_ESTIMATE_HOOK)] && $::env(HOLD_ESTIMATE_HOOK) ne ""} {
    line "estimate settings from $::env(HOLD_ESTIMATE_HOOK)"
}
line "hold at the $corner corner of a session with the corners: $corners"
line [format "margin of the flow's hold repair: %s ps" $margin]
line ""

# ----------------------------------------------------------------------
# Endpoints and clock paths
# ----------------------------------------------------------------------

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} { return "port" }
    set master [get_property [get_property $pin instance] ref_name]
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} name
    if {[string match fakeram* $master]} { return "sram $name" }
    if {$master eq "torp_tile"} { return "tile pin" }
    if {[string match ICG* $master]} { return "gate $name" }
    switch -- $name {
        D       { return "register D" }
        SI      { return "scan SI" }
        SE      { return "scan SE" }
        default { return "register $name" }
    }
}

# Instance path with bit and array indices folded, register suffix dropped
proc unit {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} [get_full_name $pin] {} name
        return "port $name"
    }
    set name [get_full_name [get_property $pin instance]]
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\[\*\]$} $name {} name
    return $name
}

# Early and late arrival of a clock's rising edge at a pin
proc arrival {pin} {
    global corner
    if {$pin eq ""} { return {} }
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}

# Clock path of a sink back to its root: buffers passed and the nearest
# clock gate, whose output is the sink's own branch
proc clock_path {pin} {
    set buffers {}
    set gate ""
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_property $driver instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [get_full_name $cell] }
            set input [get_pins -of_objects $cell -filter "name == CLK"]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend buffers [get_full_name $cell]
            set input [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            break
        }
        set net [get_nets -quiet -of_objects $input]
    }
    return [list $buffers $gate]
}

proc clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_pins -quiet -of_objects [get_property $pin instance] -filter "name == CLK || name == clk"]
}

# Last buffer that both clock paths pass: the reconvergence point
proc common_point {launch capture} {
    set common ""
    foreach a [lreverse $launch] b [lreverse $capture] {
        if {$a ne $b} break
        set common $a
    }
    return $common
}

# ----------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------

# Path ends last only until the next search, so each is kept as values
set timed [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]]
if {!$timed} {
    line "FAIL no timed hold path"
    finish 1
}
# A path's own methods give seconds, its properties ps
set to_ps 1e12
set ends {}
foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [dict create \
        slack      [get_property $path slack] \
        endpoint   [get_property $path endpoint] \
        startpoint [get_property $path startpoint] \
        arrival    [expr {[$path data_arrival_time] * $to_ps}] \
        required   [expr {[$path data_required_time] * $to_ps}] \
        capture    [expr {[$path target_clk_arrival] * $to_ps}] \
        crpr       [expr {[$path check_crpr] * $to_ps}] \
        hold       [expr {[$path margin] * $to_ps}]]
}
set ends [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $ends]

array set count {}
array set below_zero {}
array set tns {}
array set worst_slack {}
array set by_class {}
array set by_unit {}
foreach path $ends {
    set endpoint [dict get $path endpoint]
    set class [endpoint_class $endpoint]
    set slack [dict get $path slack]
    incr count($class)
    if {![info exists below_zero($class)]} { set below_zero($class) 0; set tns($class) 0.0 }
    if {$slack < 0} {
        incr below_zero($class)
        set tns($class) [expr {$tns($class) + $slack}]
    }
    if {![info exists worst_slack($class)]} { set worst_slack($class) $slack }
    lappend by_class($class) $path
    set pair "[unit [dict get $path startpoint]] -> [unit $endpoint]"
    incr by_unit([list $class $pair])
}

line "1 Endpoints under the margin, by class"
line ""
line [format "%-22s %8s %8s %10s %10s" class "< margin" "< 0" "worst ps" "TNS ps"]
set total 0
set total_zero 0
foreach class [lsort [array names count]] {
    line [format "%-22s %8d %8d %10.1f %10.1f" $class $count($class) $below_zero($class) \
        $worst_slack($class) $tns($class)]
    incr total $count($class)
    incr total_zero $below_zero($class)
}
line [format "%-22s %8d %8d" total $total $total_zero]
line ""

line "2 Launching and capturing units of those endpoints"
line ""
set ranked {}
foreach key [array names by_unit] { lappend ranked [list $by_unit($key) {*}$key] }
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lassign $entry number class pair
    line [format "%5d  %-14s %s" $number $class $pair]
}
line ""

# ----------------------------------------------------------------------
# Worst paths of each class
# ----------------------------------------------------------------------

line "3 Worst paths of each class (ps; launch early, capture late, both at $corner)"
line ""
line [format "%-8s %8s %8s %8s %8s %8s %8s  %s" slack launch data capture crpr uncert hold "endpoint / startpoint / launch gate -> capture gate / common point"]
foreach class [lsort [array names by_class]] {
    line "$class"
    foreach path [lrange $by_class($class) 0 [expr {$worst - 1}]] {
        dict with path {}
        set uncertainty [expr {$required - $capture - $crpr - $hold}]
        set launch_pin [clock_pin $startpoint]
        set launch_buffers {}
        set launch_gate ""
        if {$launch_pin ne ""} { lassign [clock_path $launch_pin] launch_buffers launch_gate }
        lassign [clock_path [clock_pin $endpoint]] capture_buffers capture_gate
        set launch_arrival [lindex [arrival $launch_pin] 0]
        if {$launch_arrival eq ""} {
            set launch_text "     -"
            set data_text "     -"
        } else {
            set launch_text [format "%8.1f" $launch_arrival]
            set data_text [format "%8.1f" [expr {$arrival - $launch_arrival}]]
        }
        set common [common_point $launch_buffers $capture_buffers]
        set common_text [expr {$common eq "" ? "none" : "$common at [lindex [arrival [get_pins -of_objects [get_cells $common] -filter {direction == output}]] 0]"}]
        line [format "%8.1f %8s %8s %8.1f %8.1f %8.1f %8.1f  %s" $slack $launch_text $data_text \
            $capture $crpr $uncertainty $hold [get_full_name $endpoint]]
        line [format "%61s  from %s" "" [get_full_name $startpoint]]
        line [format "%61s  %s -> %s, common %s" "" \
            [expr {$launch_gate eq "" ? "free" : $launch_gate}] \
            [expr {$capture_gate eq "" ? "free" : $capture_gate}] $common_text]
    }
}
line ""

# ----------------------------------------------------------------------
# Clock arrivals by branch
# ----------------------------------------------------------------------

# Each clock gate with the registers and macros behind it, then the
# macros and registers that hang on the free tree, grouped by unit
proc branch_line {label pins} {
    set early {}
    set late {}
    set depths {}
    foreach pin $pins {
        set times [arrival $pin]
        if {$times eq ""} continue
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
        lappend depths [llength [lindex [clock_path $pin] 0]]
    }
    if {![llength $early]} { return }
    line [format "%-58s %5d %7.1f %7.1f %7.1f %7.1f %3d-%-3d" $label [llength $early] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

line "4 Clock arrivals at $corner (ps, early and late) and buffers from the root"
line ""
line [format "%-58s %5s %7s %7s %7s %7s %7s" branch sinks "early" "" "late" "" depth]

array set behind {}
array set free {}
foreach clock_sink [all_registers -clock_pins -clock clk_core] {
    set cell [get_property $clock_sink instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set gate [lindex [clock_path $clock_sink] 1]
    if {$gate ne ""} {
        lappend behind($gate) $clock_sink
    } else {
        set name [unit $clock_sink]
        if {[string match fakeram* $master]} { set name "$name (macro clock)" }
        if {$master eq "torp_tile"} continue
        lappend free($name) $clock_sink
    }
}
foreach gate [lsort -dictionary [array names behind]] {
    branch_line "gate $gate" [get_pins -of_objects [get_cells $gate] -filter "name == CLK"]
    branch_line "  behind it" $behind($gate)
}
foreach name [lsort -dictionary [array names free]] {
    if {[string match *macro* $name] || [string match *coalescer* $name] || [string match *u_bank* $name]} {
        branch_line "free $name" $free($name)
    }
}
line ""
line "Macro clock pins and the tree buffer that drives each"
foreach macro [lsort -dictionary [lmap cell [get_cells -hier -filter "ref_name =~ fakeram*"] {get_full_name $cell}]] {
    set pin [get_pins -of_objects [get_cells $macro] -filter "name == clk"]
    lassign [arrival $pin] early late
    set tree_buffers [lindex [clock_path $pin] 0]
    set leaf [lindex $tree_buffers 0]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    line [format "%-58s %7.1f %7.1f  depth %2d, %s drives %d pins" $macro $early $late [llength $tree_buffers] $leaf $loads]
}
line ""
set free_pins {}
foreach name [array names free] { lappend free_pins {*}$free($name) }
branch_line "free, every register and macro of the top on clk_core" $free_pins
line ""

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# A buffer is counted once by the classes of every endpoint whose hold
# paths pass it, and once by the class of the worst of those paths.
# With a baseline list, the buffers added since are shown apart.
proc reached_classes {output} {
    global corner
    set classes {}
    foreach path [find_timing_paths -through $output -path_delay min -corner $corner \
                      -group_path_count 10000 -endpoint_path_count 1] {
        lappend classes [endpoint_class [get_property $path endpoint]]
    }
    return [join [lsort -unique $classes] " + "]
}

set baseline {}
if {[info exists ::env(HOLD_BASELINE)] && $::env(HOLD_BASELINE) ne ""} {
    set file [open $::env(HOLD_BASELINE)]
    foreach entry [split [read $file] \n] { if {$entry ne ""} { dict set baseline [lindex $entry 0] 1 } }
    close $file
}
array set buffers {}
array set masters {}
array set added {}
array set reached {}
array set reached_added {}
array set pairs {}
set listing {}
set buffer_count 0
set added_count 0
foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
        set class untimed
        set pair untimed
    } else {
        set class [endpoint_class [get_property $path endpoint]]
        set pair "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set new [expr {![dict size $baseline] || ![dict exists $baseline $name]}]
    incr buffers($class)
    incr masters([list $class $master])
    set classes [reached_classes $output]
    incr reached($classes)
    if {$new} { incr reached_added($classes) }
    if {$new} {
        incr added($class)
        incr pairs($pair)
        incr added_count
    }
    lappend listing [list $name $master $class]
    incr buffer_count
}
set file [open [file rootname $report].buffers w]
puts $file [join $listing \n]
close $file

line "5 Hold buffers by class"
line ""
if {[dict size $baseline]} {
    line "baseline $::env(HOLD_BASELINE): [dict size $baseline] buffers"
    line [format "%-22s %8s %8s" "class of worst path" buffers added]
} else {
    line [format "%-22s %8s" "class of worst path" buffers]
}
foreach class [lsort [array names buffers]] {
    set number [expr {[info exists added($class)] ? $added($class) : 0}]
    if {[dict size $baseline]} {
        line [format "%-22s %8d %8d" $class $buffers($class) $number]
    } else {
        line [format "%-22s %8d" $class $buffers($class)]
    }
}
line [format "%-22s %8d %8d" total $buffer_count $added_count]
line ""
line [format "%-40s %8s %8s" "classes of the endpoints behind" buffers added]
foreach classes [lsort [array names reached]] {
    set number [expr {[info exists reached_added($classes)] ? $reached_added($classes) : 0}]
    line [format "%-40s %8d %8d" $classes $reached($classes) $number]
}
line ""
line "Cells chosen"
foreach key [lsort [array names masters]] {
    line [format "  %-20s %-24s %6d" {*}$key $masters($key)]
}
line ""
line [expr {[dict size $baseline] ? "Units of the worst paths through the added buffers" : "Units of the worst paths through the buffers"}]
set ranked {}
foreach key [array names pairs] { lappend ranked [list $pairs($key) $key] }
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 19] {
    line [format "%6d  %s" {*}$entry]
}

set summary [format "hold paths %s: %d endpoints under %s ps, %d under 0" $stage $total $margin $total_zero]
if {[llength $ends]} {
    set first [lindex $ends 0]
    append summary [format ", worst %.1f ps at %s" [dict get $first slack] [get_full_name [dict get $first endpoint]]]
}
append summary "; $buffer_count hold buffers"
puts $summary
set lines [linsert $lines 0 $summary ""]
finish 0
