# ----------------------------------------------------------------------
# repair_settings.tcl    Repair settings of the cluster's routing stages
# ----------------------------------------------------------------------
# Sourced by flow/cluster_global_route.tcl after the global route, ahead
# of the first estimate.

# The router's repair sharpens, on its own, every net into or over a
# hardened block against crosstalk, which no limit of the block asks
# for: 17,400 buffers at the top in R32, most of them on spine nets over
# the SRAM row. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0

# Estimates on the global routes take their values from the extraction
# rules. With set_wire_rc alone they put the spine's clock 50 to 70 ps
# later than extraction does, and unevenly between branches, so hold
# repair met 318 endpoints under its margin instead of 13 and added
# 3,273 buffers in R58 (runs/r60).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
