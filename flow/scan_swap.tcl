# ----------------------------------------------------------------------
# scan_swap.tcl    Plain flops to scan flops
# ----------------------------------------------------------------------

source flow/load.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set exclude $::env(SCAN_EXCLUDE)

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

# Swap
# DFFHQNx1 to x3 store the complement of D on QN, as SDFHx1 to x3 do
# with SE low, so the scan flop takes the plain flop's name and nets.
# The masters differ in pins, so each flop is made anew.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set skip 0
    foreach pattern $exclude { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { incr kept; continue }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left without scan
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { dict incr others $master }
}
puts "stage scan_swap: $swapped flops swapped, $kept excluded, left plain: $others"

source flow/save.tcl
