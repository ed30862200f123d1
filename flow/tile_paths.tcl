# ----------------------------------------------------------------------
# tile_paths.tcl    Named paths of the pool select and the forward read
# ----------------------------------------------------------------------

# Reports the worst setup path of each group of the forward path at the
# slow corner on a stage's database (scan flops, clock gates, the SDC's
# derates and uncertainty), with its slack as a share of the period.
# Every group must match registers and meet the least slack
# PATH_MIN_SLACK (a share of the period, -0.05 before routing), or the
# report fails.

set ::env(CORNERS) slow
source flow/load.tcl

set period [get_property [get_clocks clk_core] period]
set groups {
    select    {u_queues.occupied* u_queues.bank* u_queues.read_select* u_queues.available* slot_q* u_walker.slot_*}
              {u_queues.read_select* u_queues.available*}
    table     {fields_*}
              {g_lane*kernel_u* g_lane*kernel_v* g_lane*tof_weight[0]*}
    issue     {u_queues.read_select* u_queues.available* u_queues.store* grant_q*}
              {fields_* bank_row_q* bank_data_q* u_queues.occupied*}
    product   {g_lane*u_weight_multiplier.product* g_lane*operand_weight* g_lane*back_q*}
              {g_lane*u_product_multiplier.*_product*}
}
set min_slack [expr {$::env(PATH_MIN_SLACK) * $period}]
set failed 0
foreach {name from to} $groups {
    set from_cells [get_cells -quiet $from]
    set to_cells   [get_cells -quiet $to]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
        puts "path $name: no registers match ([llength $from_cells] from, [llength $to_cells] to)"
        set failed 1
        continue
    }
    set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "path $name: no timed path"
        set failed 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "path %-8s slack %7.1f ps (%5.1f%% of the period)  %s -> %s" $name $slack \
        [expr {100.0 * $slack / $period}] \
        [get_full_name [get_property [get_property $path startpoint] instance]] \
        [get_full_name [get_property [get_property $path endpoint] instance]]]
    if {$slack < $min_slack} {
        puts [format "path %s: slack %.1f ps below the least %.1f ps" $name $slack $min_slack]
        set failed 1
    }
    report_checks -from $from_cells -to $to_cells -path_delay max -format full_clock_expanded \
        > $::env(RESULTS)/reports/paths_$::env(STAGE)_$name.rpt
}
if {$failed} { exit 1 }
