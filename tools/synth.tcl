# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level for the layout flow
# ----------------------------------------------------------------------
# Run by tools.mk as: gatesyn tools/synth.tcl, with its settings in the
# environment (SYNTH_* and THREADS).

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries, slow corner, standard cells first
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}] {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set rtl_options {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : {}}] {
    lappend rtl_options -blackbox $box
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
    lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options $::env(SYNTH_FILES)

# Registers keep their names and polarity for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules, so cells can be counted by unit
set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_MIN_SIZE)

# Constraints of the main mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Reports
report_cell_usage         > $out_dir/cells_by_module.rpt
report_cell_usage -flat   > $out_dir/cells.rpt
report_design_area        > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_checks -path_count 20000 -format end > $out_dir/endpoints.rpt
report_wns                > $out_dir/wns.rpt
report_tns                > $out_dir/tns.rpt

write_netlist -flat $out_dir/netlist.v
write_netlist $out_dir/netlist_hier.v
