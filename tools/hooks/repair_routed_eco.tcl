# ----------------------------------------------------------------------
# repair_routed_eco.tcl    ECO repair on extracted routes, with margin
# ----------------------------------------------------------------------
# Sourced by flow/eco_route_repair.tcl with the new nets alone free. It
# aims at the margin target, since the ECO's paths get no later repair.

repair_routed_timing -setup_margin $::env(ECO_TARGET_PS) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
