# ----------------------------------------------------------------------
# write_gds.tcl    GDS of the final layout
# ----------------------------------------------------------------------
# Sourced by flow/final.tcl; the router writes the GDS itself.

write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(GDS_FILES) \
    -allow_empty {fakeram.*} $results/final.gds
