# ----------------------------------------------------------------------
# torp_cluster_func.sdc    Cluster constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 937   [get_ports clk_core]
create_clock -name clk_cfg  -period 4000  [get_ports clk_cfg]
create_clock -name tck      -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode is defined with scan_en and test_mode low, so the
# scan flops take their data, and the reset release and forced clock
# enables of test are off. The shift paths are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# The SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set cfg_reference  [at_mean_arrival clk_cfg]
set tck_reference  [at_mean_arrival tck]

# Event input, west
set_input_delay  {*}$core_reference -max 470 [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_reference -max 470 [get_ports evt_ready]
set_output_delay {*}$core_reference -min 0   [get_ports evt_ready]

# Forward results, east
set_input_delay  {*}$core_reference -max 420 [get_ports fwd_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports fwd_ready]
set_output_delay {*}$core_reference -max 420 [get_ports {fwd_valid fwd_data[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {fwd_valid fwd_data[*]}]

# Image load and accumulator unload, south
set_input_delay  {*}$core_reference -max 375 [get_ports {img_in_valid img_in_data[*] img_out_ready}]
set_input_delay  {*}$core_reference -min 0   [get_ports {img_in_valid img_in_data[*] img_out_ready}]
set_output_delay {*}$core_reference -max 375 [get_ports {img_in_ready img_out_valid img_out_data[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {img_in_ready img_out_valid img_out_data[*]}]

# Register port, west, on clk_cfg
set_input_delay  {*}$cfg_reference -max 2000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg_reference -min 0    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_reference -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_reference -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# 1687 access, west, on tck
# The chip's TAP takes 40% of the period on each side.
set_input_delay  {*}$tck_reference -max 8000 [get_ports {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]
set_input_delay  {*}$tck_reference -min 0    [get_ports {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]
set_output_delay {*}$tck_reference -max 8000 [get_ports ijtag_so]
set_output_delay {*}$tck_reference -min 0    [get_ports ijtag_so]

# Scan, west
# The last chain is the clk_cfg chain, the others are clk_core chains.
# In functional mode nothing outside reads or drives them, so nearly
# the whole period is left to the wires across the die.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  [get_ports [lmap i [lrange [lsort -integer [lmap p [get_ports scan_in*] {regsub {.*\[(\d+)\]} [get_name $p] {\1}}]] 0 end-1] {format "scan_in\[%d\]" $i}]]
set core_scan_out [get_ports [lmap i [lrange [lsort -integer [lmap p [get_ports scan_out*] {regsub {.*\[(\d+)\]} [get_name $p] {\1}}]] 0 end-1] {format "scan_out\[%d\]" $i}]]
set cfg_scan_in   [get_ports "scan_in\[$scan_last\]"]
set cfg_scan_out  [get_ports "scan_out\[$scan_last\]"]

set_input_delay  {*}$core_reference -max 100  $core_scan_in
set_input_delay  {*}$core_reference -min 0    $core_scan_in
set_output_delay {*}$core_reference -max 100  $core_scan_out
set_output_delay {*}$core_reference -min 0    $core_scan_out
set_input_delay  {*}$cfg_reference  -max 100  $cfg_scan_in
set_input_delay  {*}$cfg_reference  -min 0    $cfg_scan_in
set_output_delay {*}$cfg_reference  -max 100  $cfg_scan_out
set_output_delay {*}$cfg_reference  -min 0    $cfg_scan_out

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The three resets are asynchronous at the ports. rst_core_n and
# rst_cfg_n reach only their synchronizers' first stages and
# ijtag_reset_n the clear pins of the 1687 network, so each is bounded
# by a quarter of its domain's period and has no hold check.
set_max_delay -ignore_clock_latency 235  -from [get_ports rst_core_n]
set_false_path -hold                     -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_cfg_n]
set_false_path -hold                     -from [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ijtag_reset_n]
set_false_path -hold                     -from [get_ports ijtag_reset_n]

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# The register block reaches the core by a four-phase handshake whose
# data is held until the far side has synchronized the request. The
# bound of one clk_core period keeps data and request together.
set_max_delay -ignore_clock_latency 937 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold                    -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Acknowledge, read data and core status back to clk_cfg, held the same way
set_max_delay -ignore_clock_latency 937 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold                    -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# 1687 control bits into the core pass synchronizers and are held static
# while used, so they are bounded like the register handshake.
set_max_delay -ignore_clock_latency 937 -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold                    -from [get_clocks tck] -to [get_clocks clk_core]

# BIST done and tile busy return to tck through synchronizers, and the
# fail flags are read only behind the synchronized done.
set_max_delay -ignore_clock_latency 937 -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold                    -from [get_clocks clk_core] -to [get_clocks tck]
