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

# Flops behind one clock gate stay together in a chain, in the order of
# the walk, so that few shift paths cross between branches of the tree
# that stand apart in time.
proc gate_order {members} {
    set groups {}
    foreach member $members {
        set net [[[lindex $member 0] findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $member
    }
    set ordered {}
    foreach {net group} $groups { lappend ordered {*}$group }
    return $ordered
}

# The RTL ties the scan outputs low until stitching, and synthesis may
# have buffered the tie. Once the port leaves it, the tie and its
# buffers drive nothing and are removed with their nets.
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
        }
        lappend drivers $inst
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_dangling $old
}

# Chains are numbered from SCAN_FIRST_CHAIN in the order of the plan,
# the bits below it belong to the tiles at the top.
set chain_plan $::env(SCAN_CHAINS)
set chain $::env(SCAN_FIRST_CHAIN)
set report {}
set planned {}
foreach {clock chains} $chain_plan {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $planned [$inst getName]]} { error "[$inst getName] is clocked by two planned clocks" }
        dict set planned [$inst getName] $clock
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    if {![llength $flops]} { error "no scan flop on $clock" }

    set by_y [lsort -real -index 2 $flops]
    set size [expr {int(ceil([llength $by_y] / double($chains)))}]
    for {set band 0} {$band < $chains} {incr band} {
        set members [gate_order [band_order [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]]

        # A chain must not end on a synchronizer's first stage, where the
        # scan output would read a foreign domain
        if {[string match *stage1* [[lindex $members end 0] getName]]} {
            for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
                if {![string match *stage1* [[lindex $members $k 0] getName]]} break
            }
            if {$k < 0} { error "chain $chain holds only synchronizer stages" }
            set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
        }

        set port_in [$block findBTerm "scan_in\[$chain\]"]
        if {$port_in eq "NULL"} { error "no port scan_in\[$chain\]" }
        set previous [$port_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port_in connect $previous
        }
        foreach member $members {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_port $block "scan_out\[$chain\]" $previous
        lappend report "$chain:$clock:[llength $members]"
        incr chain
    }
}

# Every scan flop is on a planned clock
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $planned [$inst getName]]} {
        error "scan flop [$inst getName] is on no planned clock"
    }
}

puts "stage scan_stitch: chains [join $report { }]"

source flow/save.tcl
