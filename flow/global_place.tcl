# ----------------------------------------------------------------------
# global_place.tcl    First global placement
# ----------------------------------------------------------------------

source flow/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
puts [format "stage global_place: setup WNS %.1f ps (slow)" [worst_slack -max -corner slow]]

source flow/save.tcl
