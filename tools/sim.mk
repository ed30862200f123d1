# ----------------------------------------------------------------------
# sim.mk    Simulator commands of the netlist and reset checks
# ----------------------------------------------------------------------

SIM_THREADS    ?= 2
SIM_CPUS       ?= 0-3
SIM_KIT_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit's RVT models, read in place, and the RTL's clock gate cell
SIM_KIT_MODELS := $(foreach f,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                    SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(SIM_KIT_DIR)/asap7sc7p5t_$(f).v) \
                  $(SIM_KIT_DIR)/empty.v
SIM_RTL_CELLS  := $(SIM_KIT_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(SIM_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Every flop gets 20 ps from clock to output through a delay file, since
# with the kit's zero delays a flop behind a deeper clock branch would
# see its neighbour's new value on the same edge
SIM_FLOP_DELAYS := tests/cases/flop_delays.sdf
sim_flop_sdf    = $(foreach scope,$(1),-sdf typ:$(scope)=$(SIM_FLOP_DELAYS))

sim_run         = taskset -c $(SIM_CPUS) $(SIM) sim --threads $(SIM_THREADS) $(foreach top,$(1),--top $(top))

# Netlist run: sim_gate,TOPS,SCOPES,FILES,ARGUMENTS,LOG
sim_gate        = $(call sim_run,$(1)) -notimingchecks --timescale 1ns/1ps $(call sim_flop_sdf,$(2)) \
                  $(SIM_KIT_MODELS) $(3) $(4) > $(5) 2>&1

# RTL run in four states: sim_rtl,TOPS,FILES,ARGUMENTS,LOG
# The RTL's own assertions are left to the bench runs, because they
# fire on the unknown reset of the first cycles of a run from X.
sim_rtl         = $(call sim_run,$(1)) --no-assert -nospecify $(SIM_RTL_CELLS) $(2) $(3) > $(4) 2>&1

# Activity of SCOPE from START_PS to the end of a run that stops at END_PS
sim_activity    = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
