# ----------------------------------------------------------------------
# torp_cluster_eco.toml    Sign-off of the statistics ECO on the top
# ----------------------------------------------------------------------

include = ["signoff/torp_cluster.limits.toml", "signoff/torp_cluster_bumps.toml"]
design  = "designs/torp_cluster_eco.json"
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
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
reason = "handshake request and acknowledge, tile busy and BIST done, and the 1687 control bits, each a level held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.xfer_we", "u_cfg_regs.xfer_addr", "u_cfg_regs.xfer_wdata"]
reason = "held from the request until the acknowledge, and taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.xfer_rdata"]
reason = "held from the acknowledge until the request falls, and taken only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.g_bank[*].u_bank.u_acc_sram.bist_fail", "u_spine.g_bank[*].u_bank.u_image_sram.bist_fail"]
reason = "the fail flags hold from BIST done until the next start, and the BIST segment captures them only behind the synchronized done"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties the scan outputs low"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------

# The ECO starts from release 1.3's routed top, which make builds
# unchanged. Its DEF is read, since the checker's own reader takes no
# database of the router's newer schema. New cells take sites whose
# fill was removed under them, and fill is put back, so fill is not
# counted. New flops and the counters' two new load gates are sinks of
# the start tree. The 162 start cells listed after them are the old read
# mux and state cones of the register block and the repair buffers on
# them, which the netlist step leaves without a load and removes (its
# report, build/eco/reports/eco_netlist.rpt, lists the same cells), and
# the check fails if one of them is kept.
[frozen]
start  = "build/flow/torp_cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_counters.u_merge_gate*", "u_counters.u_writeback_gate*",
    "u_counters.merge_count*", "u_counters.writeback_count*",
    "u_spine.merge_sum*", "u_spine.writeback_sum*",
    "u_spine.g_bank*.u_bank.u_coalescer.merge_bit*", "u_spine.g_bank*.u_bank.u_coalescer.writeback_bit*",
    "hold25161",
    "hold25162",
    "rebuffer1457",
    "rebuffer1458",
    "rebuffer1459",
    "rebuffer1460",
    "rebuffer1461",
    "rebuffer1462",
    "rebuffer1463",
    "rebuffer1464",
    "rebuffer1465",
    "rebuffer1466",
    "rebuffer1467",
    "rebuffer1468",
    "rebuffer1469",
    "rebuffer1470",
    "rebuffer17207",
    "rebuffer17209",
    "rebuffer17210",
    "rebuffer19678",
    "rebuffer20110",
    "rebuffer20111",
    "rebuffer20112",
    "rebuffer20113",
    "rebuffer2949",
    "rebuffer2954",
    "u_core_regs._0648_",
    "u_core_regs._0651_",
    "u_core_regs._0652_",
    "u_core_regs._0659_",
    "u_core_regs._0662_",
    "u_core_regs._0663_",
    "u_core_regs._0665_",
    "u_core_regs._0666_",
    "u_core_regs._0667_",
    "u_core_regs._0673_",
    "u_core_regs._0674_",
    "u_core_regs._0675_",
    "u_core_regs._0683_",
    "u_core_regs._0684_",
    "u_core_regs._0685_",
    "u_core_regs._0687_",
    "u_core_regs._0688_",
    "u_core_regs._0689_",
    "u_core_regs._0690_",
    "u_core_regs._0691_",
    "u_core_regs._0694_",
    "u_core_regs._0696_",
    "u_core_regs._0699_",
    "u_core_regs._0700_",
    "u_core_regs._0702_",
    "u_core_regs._0704_",
    "u_core_regs._0707_",
    "u_core_regs._0709_",
    "u_core_regs._0712_",
    "u_core_regs._0713_",
    "u_core_regs._0714_",
    "u_core_regs._0715_",
    "u_core_regs._0719_",
    "u_core_regs._0720_",
    "u_core_regs._0721_",
    "u_core_regs._0724_",
    "u_core_regs._0725_",
    "u_core_regs._0726_",
    "u_core_regs._0727_",
    "u_core_regs._0728_",
    "u_core_regs._0729_",
    "u_core_regs._0730_",
    "u_core_regs._0732_",
    "u_core_regs._0734_",
    "u_core_regs._0735_",
    "u_core_regs._0736_",
    "u_core_regs._0739_",
    "u_core_regs._0741_",
    "u_core_regs._0742_",
    "u_core_regs._0745_",
    "u_core_regs._0748_",
    "u_core_regs._0749_",
    "u_core_regs._0750_",
    "u_core_regs._0751_",
    "u_core_regs._0754_",
    "u_core_regs._0757_",
    "u_core_regs._0758_",
    "u_core_regs._0759_",
    "u_core_regs._0760_",
    "u_core_regs._0762_",
    "u_core_regs._0765_",
    "u_core_regs._0766_",
    "u_core_regs._0768_",
    "u_core_regs._0769_",
    "u_core_regs._0770_",
    "u_core_regs._0772_",
    "u_core_regs._0773_",
    "u_core_regs._0775_",
    "u_core_regs._0776_",
    "u_core_regs._0779_",
    "u_core_regs._0780_",
    "u_core_regs._0782_",
    "u_core_regs._0783_",
    "u_core_regs._0786_",
    "u_core_regs._0787_",
    "u_core_regs._0789_",
    "u_core_regs._0790_",
    "u_core_regs._0793_",
    "u_core_regs._0795_",
    "u_core_regs._0796_",
    "u_core_regs._0798_",
    "u_core_regs._0799_",
    "u_core_regs._0801_",
    "u_core_regs._0802_",
    "u_core_regs._0804_",
    "u_core_regs._0805_",
    "u_core_regs._0807_",
    "u_core_regs._0808_",
    "u_core_regs._0809_",
    "u_core_regs._0811_",
    "u_core_regs._0812_",
    "u_core_regs._0813_",
    "u_core_regs._0814_",
    "u_core_regs._0816_",
    "u_core_regs._0817_",
    "u_core_regs._0818_",
    "u_core_regs._0820_",
    "u_core_regs._0821_",
    "u_core_regs._0822_",
    "u_core_regs._0824_",
    "u_core_regs._0825_",
    "u_core_regs._0826_",
    "u_core_regs._0828_",
    "u_core_regs._0829_",
    "u_core_regs._0830_",
    "u_core_regs._0832_",
    "u_core_regs._0833_",
    "u_core_regs._0834_",
    "u_core_regs._0836_",
    "u_core_regs._0837_",
    "u_core_regs._0838_",
    "u_core_regs._0840_",
    "u_core_regs._0841_",
    "u_core_regs._0843_",
    "u_core_regs._0844_",
    "u_core_regs._0846_",
    "u_core_regs._0847_",
    "u_core_regs._0849_",
    "u_core_regs._0850_",
    "u_core_regs._0852_",
    "u_core_regs._0853_",
    "u_core_regs._0855_",
    "u_core_regs._0856_",
    "u_core_regs._0858_",
    "u_core_regs._0859_",
    "u_core_regs._0861_",
    "u_core_regs._0862_",
    "u_core_regs._0864_",
    "u_core_regs._0865_",
    "u_core_regs._0928_",
    "u_core_regs._0929_",
    "u_core_regs._0930_",
    "u_core_regs._0931_",
    "u_core_regs._0938_",
    "u_core_regs._0939_",
    "u_core_regs._1061_"
]
reason = "new flops and load gates join the start tree as sinks; cells of the old register block cones left without a load are removed"

# ----------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0
