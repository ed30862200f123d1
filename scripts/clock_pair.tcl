# ----------------------------------------------------------------------
# clock_pair.tcl    Clock branches of one launch and capture pair
# ----------------------------------------------------------------------
# One corner a session, on the top's final netlist and parasitics with
# the tile's model of the same corner, in functional mode.

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design torp_cluster
read_spef $::env(SPEF)
# The port budgets count from the propagated clock, so the constraints
# are read again once it is propagated. Read only once, the arrival
# query below stopped the timer with a segmentation fault.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set launch [get_pins -quiet $::env(LAUNCH)]
set capture [get_pins -quiet $::env(CAPTURE)]
if {![llength $launch] || ![llength $capture]} {
    puts stderr "clock pair: pin not found ($::env(LAUNCH) or $::env(CAPTURE))"
    exit 1
}

# Arrivals at both clock pins
foreach pin [list $launch $capture] {
    puts [format "arrival %-8s %s early %.1f late %.1f" $::env(CORNER) [get_full_name $pin] \
        [expr {[get_property $pin arrival_min_rise]}] [expr {[get_property $pin arrival_max_rise]}]]
}

# The path between them with both clock branches expanded
set launch_inst [get_cells -of_objects $launch]
foreach delay {max min} {
    puts "== $delay path, $::env(CORNER)"
    report_checks -from $launch_inst -to [get_cells -of_objects $capture] -path_delay $delay \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
exit 0
