# ----------------------------------------------------------------------
# torp_tile_func.sdc    Projector tile constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The root gate stands at the top, so the tile's clock starts at its port.
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode is defined with scan_en low. The tester sets it well
# ahead of a capture edge, and the shift paths are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every tile port meets a register of the top at the tile edge. An
# input's outside share is that register's clock-to-output and the
# channel wire. An output's covers the wire, the top register's setup
# and the skew between the two levels. The minimums allow for the top
# register clocked up to 30 ps early against the tile's.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set input_max      150
set input_min      -10
set output_max     400
set output_min     -20

set core_inputs  [get_ports {rst_core_n evt_valid evt_data[*] bank_slot[*] bank_grant
                             bank_rd_data[*] fwd_ready tbl_we tbl_addr[*] tbl_wdata[*]}]
set core_outputs [get_ports {evt_ready bank_valid bank_row[*] bank_data[*] fwd_valid
                             fwd_data[*] busy}]

# Inputs from the top's tile-port registers
set_input_delay  {*}$core_reference -max $input_max  $core_inputs
set_input_delay  {*}$core_reference -min $input_min  $core_inputs

# Outputs to the top's tile-port registers
set_output_delay {*}$core_reference -max $output_max $core_outputs
set_output_delay {*}$core_reference -min $output_min $core_outputs

# Scan ports
# These run straight to the top's scan ports, whose budget is a third of
# the period, plus the wire across the top.
set scan_budget    450
set_input_delay  {*}$core_reference -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$core_reference -min 0            [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0            [get_ports scan_out[*]]
