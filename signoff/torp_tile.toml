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
# Port budgets
# ----------------------------------------------------------------------

# Scan ports run straight to the top's scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Every other port meets a register of the top at the tile edge
[[timing.port]]
name      = "*"
input_ns  = [-0.010, 0.150]
output_ns = [-0.020, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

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
