# ----------------------------------------------------------------------
# eco_final.tcl    Extraction, final timing and the ECO's GDS
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/eco_paths.tcl

# Fill, which the earlier stages already put back where it was taken
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# Extraction and timing, slow and fast
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $results/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/final_hold.rpt
puts [format "stage eco_final: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_eco_paths eco_final $results/reports/eco_paths_final.rpt $::env(ECO_TARGET_PS)

# Shift mode, which the new scan links join
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/final_shift_hold.rpt
puts [format "stage eco_final: shift mode setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_tns
report_design_area

# Cells and area added, gross and without fill, against the goals
source flow/eco_fill.tcl
set eco [file dirname $results/x]
set changes [read_changes [list $eco/eco_netlist.changes $eco/eco_repair.changes $eco/eco_route_repair.changes]]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set added 0
set area 0.0
foreach name [dict keys [dict get $changes new_cell]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr added
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set removed [dict size [dict get $changes removed_cell]]
puts [format "stage eco_final: cells added, gross %d (goal 1500), area %.2f um2 (goal 150), removed %d" \
    $added $area $removed]

# Database, DEF, netlist and GDS under the names that sign-off reads
write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
source $::env(GDS_HOOK)

source flow/save.tcl
