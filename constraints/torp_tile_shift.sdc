# ----------------------------------------------------------------------
# torp_tile_shift.sdc    Projector tile constraints, scan shift mode
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The root gate stands at the top, so the tile's clock starts at its port.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode is defined by the scan enable held high, so every scan flop
# takes its scan input and the chains are timed as shift paths.
set_case_analysis 1 [get_ports scan_en]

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

# Every tile port meets a register of the top at the tile edge. The
# outside share is that register's clock-to-output, the channel wire
# and the skew allowed between the two trees.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set input_max      200
set input_min      -10
set output_max     200
set output_min     -20

set core_inputs  [get_ports {rst_core_n evt_valid evt_data[*] bank_slot[*] bank_grant
                             bank_rd_data[*] fwd_ready tbl_we tbl_addr[*] tbl_wdata[*]
                             scan_in[*]}]
set core_outputs [get_ports {evt_ready bank_valid bank_row[*] bank_data[*] fwd_valid
                             fwd_data[*] busy scan_out[*]}]

# Event and table ports
set_input_delay  {*}$core_reference -max $input_max  $core_inputs
set_input_delay  {*}$core_reference -min $input_min  $core_inputs

# Bank, result and status ports
set_output_delay {*}$core_reference -max $output_max $core_outputs
set_output_delay {*}$core_reference -min $output_min $core_outputs
