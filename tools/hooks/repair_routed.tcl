# ----------------------------------------------------------------------
# repair_routed.tcl    Timing repair on extracted routes
# ----------------------------------------------------------------------
# Sourced by flow/detail_route.tcl after the detailed route.

repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
