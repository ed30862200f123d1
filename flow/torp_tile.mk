# ----------------------------------------------------------------------
# torp_tile.mk    Layout settings of the projector tile
# ----------------------------------------------------------------------

torp_tile.LEVEL           := tile
torp_tile.TOP             := torp_tile
torp_tile.FILES           ?= $(call design_files,torp_tile)
torp_tile.SDC             := constraints/torp_tile_func.sdc
torp_tile.SHIFT_SDC       := constraints/torp_tile_shift.sdc
torp_tile.MACRO_LEFS      :=
torp_tile.MACRO_SLOW_LIBS :=
torp_tile.MACRO_FAST_LIBS :=
torp_tile.BLACKBOX        :=
torp_tile.KEEP_MIN_SIZE   := 200

# Floorplan
# The outline is derived from the scan netlist: its cell area, grown by
# what the tree and repair add, at the target utilization of the routed
# tile. Release 1.1's routed tile grew 5.9% over its scan netlist (R55:
# 5493.5 to 5817.4 um2), so the growth of 6% stands. From release 1.1's
# netlist that gives a die of about 93.53 x 112.32 um (10,505 um2) and
# about 57.8% routed utilization. DIE_WIDTH and DIE_HEIGHT, when set,
# fix the die instead; release 1.1 held release 1.0's 94.176 x 113.400.
torp_tile.UTILIZATION     := 0.58
torp_tile.GROWTH          := 0.06
torp_tile.ASPECT          := 1.2
torp_tile.CORE_MARGIN     := 1.08
torp_tile.DIE_WIDTH       :=
torp_tile.DIE_HEIGHT      :=

# Pins
torp_tile.PIN_LAYER       := M5
torp_tile.PIN_PITCH       := 0.144

# Power grid
# M6 at half the cluster's strap pitch: the own grid report, which takes
# power from every pin's activity, read the tile's VDD at 0.308% of
# 0.63 V at peak with M6 at 8.64 um (R34)
torp_tile.STRAP_PITCH     := 4.32
# Eight M5 strap pairs a lane column (2.88 um pitch): at four pairs the
# rails between straps set the drop (0.42% at peak on R27), at eight the
# same placement reads 0.21%.
torp_tile.COLUMN_STRAPS   := 8
torp_tile.TAP_DISTANCE    := 25

# Scan
torp_tile.SCAN_CHAINS     := clk_core 4
torp_tile.SCAN_FIRST_CHAIN := 0
torp_tile.SCAN_EXCLUDE    :=

# Routing
torp_tile.MIN_ROUTING_LAYER := M2
torp_tile.MAX_ROUTING_LAYER := M6

# Placement
torp_tile.PLACE_DENSITY   := 0.62
torp_tile.PLACE_SEED      := 1
torp_tile.MAX_FANOUT      := 24

# Clock tree and repair
torp_tile.CTS_MAX_SKEW      := 30
torp_tile.CTS_MAX_SINK_SLEW := 75
torp_tile.HOLD_MARGIN       := 10
# The tile's own paths stand as they are in the cluster's flat timing,
# whose setup target is +20 ps (specification 10.5), so the repair on
# the routed tile aims at 30 ps of setup slack
torp_tile.SETUP_MARGIN      := 30

# GDS
torp_tile.GDS_FILES         := $(foreach t,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
