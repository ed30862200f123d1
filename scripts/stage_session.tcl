# ----------------------------------------------------------------------
# stage_session.tcl    Stage database with parasitics for sourced reports
# ----------------------------------------------------------------------

source flow/load.tcl

# Parasitics
set parasitics $::env(SESSION_PARASITICS)
switch -glob -- $parasitics {
    placement    { estimate_parasitics -placement }
    global_route {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    *.spef       { foreach spef_corner $corners { read_spef -corner $spef_corner $parasitics } }
    default      { error "unknown parasitics $parasitics" }
}

foreach script $::env(SESSION_SCRIPTS) { source $script }
