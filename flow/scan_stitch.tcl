# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]

# Scan flops of each clock
# A chain holds the flops of one clock. Each clock's flops are cut into
# horizontal bands of equal count, one a chain, and each band is walked
# in three runs, west to east, back and east again, so that a chain
# starts near its scan input and ends near its scan output.
proc band_order {flops} {
    set by_y [lsort -real -index 2 $flops]
    set runs 3
    set size [expr {int(ceil([llength $by_y] / double($runs)))}]
    set ordered {}
    for {set run 0} {$run < $runs} {incr run} {
        set part [lrange $by_y [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
        set direction [expr {$run % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 1 $part]
    }
    return $ordered
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    # The RTL ties the scan outputs low until stitching
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                $iterm disconnect
                if {![llength [lsearch -all -inline -not [lmap term [$inst getITerms] {$term getNet}] NULL]]} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
}

set chain_plan $::env(SCAN_CHAINS)
set chain 0
set report {}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    if {![llength $flops]} continue
    set chains [dict get $chain_plan $clock]

    set by_y [lsort -real -index 2 $flops]
    set size [expr {int(ceil([llength $by_y] / double($chains)))}]
    for {set band 0} {$band < $chains} {incr band} {
        set members [band_order [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach member $members {
            set inst [lindex $member 0]
            set si [$inst findITerm SI]
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_port $block "scan_out\[$chain\]" $previous
        lappend report "$chain:$clock:[llength $members]"
        incr chain
    }
}

puts "stage scan_stitch: chains [join $report { }]"

source flow/save.tcl
