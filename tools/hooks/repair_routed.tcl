# ----------------------------------------------------------------------
# repair_routed.tcl    Timing repair on extracted routes
# ----------------------------------------------------------------------
# Sourced by flow/detail_route.tcl after the detailed route.

# A level that sets SETUP_MARGIN has its setup repaired up to it here,
# on the routed database, and the others up to 0.
set setup_margin 0
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
    set setup_margin $::env(SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
