# ----------------------------------------------------------------------
# power_breakdown.tcl    Power of every cell of the top in one window
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scope_power.tcl]

set out_dir $::env(POWER_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set window $::env(POWER_WINDOW)
set saif   $::env(POWER_SAIF)
foreach file [concat $::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) $saif] {
    if {![file readable $file]} { error "cannot read $file" }
}

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set scope $::env(POWER_SCOPE)

# ----------------------------------------------------------------------
# Power as the grid report takes it
# ----------------------------------------------------------------------

set scene [expr {[info commands sta::cmd_scene] ne "" ? [sta::cmd_scene] : [sta::cmd_corner]}]
proc write_cells {file groups} {
    global scene
    set table [open $file w]
    puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "none"}]
        puts $table [join [list $name [get_property $inst ref_name] $group {*}[sta::instance_power $inst $scene]] \t]
    }
    close $table
}

# No clock is defined here, as in the grid report and the idle check
scope_power $saif $scope $out_dir/${window}_reference.rpt
write_cells $out_dir/${window}_reference.tsv {}

# ----------------------------------------------------------------------
# Power with the clock network
# ----------------------------------------------------------------------

# The functional constraints' clocks, propagated, let report_power put
# the tree's buffers and the clock gates in its Clock group. Only the
# clocks are taken: the case analysis of the constraints would hold
# scan_en and test_mode at constants that the activity already gives.
set sdc [open $::env(POWER_SDC)]
foreach line [split [read $sdc] \n] {
    if {[string match "create_clock *" $line]} { eval $line }
}
close $sdc
if {[llength [all_clocks]] == 0} { error "no clock in $::env(POWER_SDC)" }
set_propagated_clock [all_clocks]

# A cell is in the Clock group when every output it has carries a
# clock, as report_power groups it. Each group's sum is compared with
# report_power's own line afterwards.
proc power_group {inst} {
    if {[get_property $inst liberty_cell] eq ""} { return none }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} { return macro }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]] == 0} {
            return [expr {[get_property $inst is_sequential] ? "sequential" : "combinational"}]
        }
    }
    return clock
}

set groups {}
foreach inst [sta::network_leaf_instances] {
    dict set groups [string map {\\ {}} [get_full_name $inst]] [power_group $inst]
}

# The activity read above stays; report_power is taken again with the
# clocks
sta::redirect_file_begin $out_dir/${window}_groups.rpt
report_power -digits 6
sta::redirect_file_end
write_cells $out_dir/${window}_cells.tsv $groups

# Each clock gate's output net, by which the tree's buffers are named
set table [open $out_dir/${window}_gates.tsv w]
puts $table "gate\tnet"
foreach inst [sta::network_leaf_instances] {
    if {![string match "ICG*" [get_property $inst ref_name]]} continue
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "name == GCLK"]]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[string map {\\ {}} [get_full_name $net]]"
}
close $table
puts "POWER $window cells written to $out_dir/${window}_cells.tsv"
exit 0
