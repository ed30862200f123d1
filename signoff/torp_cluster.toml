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
# Structure
# ----------------------------------------------------------------------

# Register fields are at most 16 bits wide (interface 6.2), so a write
# ignores the upper half of the 32-bit data port
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field lies above bit 15, and writes ignore the upper half"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "ijtag_reset_n"]
reason = "each port reset passes its own domain's reset synchronizer before any other flop"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_reset.rst_n", "u_core_reset.rst_n[10]"]
reason = "each side of the register handshake sees the other side's reset state through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.xfer_req", "u_core_regs.xfer_ack", "u_dispatcher.busy", "u_ijtag.bist_start", "u_ijtag.clock_force", "u_ijtag.tile_disable", "u_spine.u_bist.bist_done"]
reason = "single-bit levels: the handshake request, held until the acknowledge is seen or the register port side is reset, the acknowledge, held until the request falls even through a core reset, tile busy and BIST done, which the far side only samples, and the 1687 control bits, held static while used"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.xfer_we", "u_cfg_regs.xfer_addr", "u_cfg_regs.xfer_wdata"]
reason = "loaded only while no request is raised and held, through a configuration reset too, until the next access, and copied once behind the synchronized request while the register port side is seen out of reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.xfer_rdata"]
reason = "loaded before the acknowledge rises and held, through a core reset too, until the request falls, and taken only behind the synchronized acknowledge while the core is seen out of reset"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.g_bank[*].u_bank.u_acc_sram.bist_fail", "u_spine.g_bank[*].u_bank.u_image_sram.bist_fail"]
reason = "the fail flags have no reset and change only during a run, which the drain starts after the start update, and the BIST segment captures them only while the synchronized done is 1 and has been 0 since the last start update"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties the scan outputs low"
