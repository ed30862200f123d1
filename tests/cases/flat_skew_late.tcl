# ----------------------------------------------------------------------
# flat_skew_late.tcl    One coalescer register clocked 200 ps late
# ----------------------------------------------------------------------

# The last wire of the register's clock net is given 200 ps, against
# the few picoseconds that extraction gives it
set register [get_pins {u_spine.g_bank[2].u_bank.u_coalescer.retire_sum[25]$_DFF_P_/CLK}]
set driver   [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $register 200
