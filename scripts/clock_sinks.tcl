# ----------------------------------------------------------------------
# clock_sinks.tcl    Clock sinks behind a clock gate
# ----------------------------------------------------------------------

# Sinks reached from a gate's output through buffers, inverters and
# further gates, with the kind of gate that this makes it: tile (a tile
# clock pin), sram (macro clock pins only), spine (further gates behind
# it) or load (registers)
proc gate_sinks {gate} {
    set sinks {}
    set nested 0
    set pending [list [get_pins -of_objects $gate -filter "name == GCLK"]]
    while {[llength $pending]} {
        set pending [lassign $pending output]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set cell [get_property $load instance]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[string match ICG* $master]} {
                if {[get_property $load lib_pin_name] eq "CLK"} {
                    lappend pending [get_pins -of_objects $cell -filter "name == GCLK"]
                    set nested 1
                }
            } else {
                lappend sinks $load
            }
        }
    }
    set masters [lsort -unique [lmap sink $sinks {get_property [get_property $sink instance] ref_name}]]
    if {"torp_tile" in $masters} {
        set kind tile
    } elseif {$nested} {
        set kind spine
    } elseif {[llength $masters] && [llength [lsearch -all -inline -not $masters fakeram*]] == 0} {
        set kind sram
    } else {
        set kind load
    }
    return [list $kind $sinks]
}
