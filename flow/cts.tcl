# ----------------------------------------------------------------------
# cts.tcl    Clock trees, timing and hold repair
# ----------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own,
# clocked well before the flops that talk to them. Each SRAM's clock pin
# is taken off here and joined below to the tree of the nearest flop
# that was on its clock net.
set hung {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    lassign [$inst getLocation] sram_x sram_y
    set nearest ""
    set best 1e30
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![regexp {^(SDF|DFF)} [[$other getMaster] getName]]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best} { set best $distance; set nearest $other }
    }
    if {$nearest eq ""} { error "no flop shares the clock of [$inst getName]" }
    $clock_pin disconnect
    lappend hung $inst $nearest
}

# Trees
# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The tree is built at the slow corner, where slews are about
# half as long again, so its sinks aim at CTS_MAX_SINK_SLEW there.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# Tile root gates
# The tree balances each root gate's enable flop against the flops
# inside the tile, so it is clocked about 290 ps after the gate. The
# flop is moved to the gate's own clock net, and the enable then has
# the whole cycle to reach the gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set feeds_block 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_block 1 }
    }
    if {!$feeds_block} continue
    set driver [driver_of [[$inst findITerm ENA] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
        error "no enable flop found for [$inst getName]"
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$inst findITerm CLK] getNet]
    incr moved
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# net ahead of the nearest flop's leaf buffer. Its clock then arrives
# with the flop's, and the SRAM's pin load stays off that leaf.
set db [ord::get_db]
set dbu [$block getDefUnits]
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach {inst flop} $hung {
    set leaf [[$flop findITerm CLK] getNet]
    set source $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set macro [$inst getBBox]
    set x [expr {[$box xMin] <= [$macro xMin] + $dbu ? [$macro xMin] - 3 * $dbu : [$macro xMax] + 3 * $dbu}]
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr count
}
global_connect

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)

# Shift paths
# The functional mode holds scan_en low, so the direct QN to SI paths
# get their hold repair under the shift constraints, before the
# functional ones are read back.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "shift hold WNS before repair %.1f ps (fast)" [worst_slack -min -corner fast]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts [format "shift hold WNS after repair %.1f ps (fast)" [worst_slack -min -corner fast]]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $results/reports/cts_hold.rpt
report_clock_skew > $results/reports/cts_skew.rpt
puts [format "stage cts: %d SRAM clocks hung on the register tree, %d enable flops on their gate's clock, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [expr {[llength $hung] / 2}] $moved [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns
report_design_area

source flow/save.tcl
