# ----------------------------------------------------------------------
# load.tcl    Libraries, previous stage and constraints
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set stage   $::env(STAGE)

# Corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}

# Previous stage
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_IN)
}

# Constraints and wire values
# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the SDC measures once clock_tree_built is set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
