# ----------------------------------------------------------------------
# torp_cluster.toml    Sign-off configuration of the cluster top
# ----------------------------------------------------------------------

include = "signoff/torp_cluster.limits.toml"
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
