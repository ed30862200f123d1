# ----------------------------------------------------------------------
# torp_tile.toml    Sign-off configuration of the projector tile
# ----------------------------------------------------------------------

include = "signoff/torp_tile.limits.toml"
design  = "designs/torp_tile.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/torp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/torp_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

[files]
synth = "build/flow/torp_tile/synth.v"
def   = "build/flow/torp_tile/final.def"
gds   = "build/flow/torp_tile/final.gds"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties the scan outputs low"
