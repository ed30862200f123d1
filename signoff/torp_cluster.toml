# ----------------------------------------------------------------------
# torp_cluster.toml    Sign-off configuration of the cluster top
# ----------------------------------------------------------------------

include = ["signoff/torp_cluster.limits.toml", "signoff/torp_cluster_bumps.toml"]
design  = "designs/torp_cluster.json"
patience = 3

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/torp_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/torp_cluster_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# 1687 access: the chip's TAP takes 40% of the tck period on each side
[[timing.port]]
name      = "ijtag_*"
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Scan: 100 ps in functional mode, where nothing outside uses them,
# and 4 ns in shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The functional budgets hold in shift mode too
[[timing.port]]
name      = "evt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "fwd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "img_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Clocks, resets and test controls
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

[files]
synth = "build/flow/torp_cluster/synth.v"
def   = "build/flow/torp_cluster/final.def"
gds   = "build/flow/torp_cluster/final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "torp_tile"
lef  = "build/flow/torp_tile/views/torp_tile.lef"
gds  = "build/flow/torp_tile/final.gds"
lib  = { slow = "build/flow/torp_tile/views/torp_tile_slow.lib", typical = "build/flow/torp_tile/views/torp_tile_typical.lib", fast = "build/flow/torp_tile/views/torp_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties the scan outputs low"
