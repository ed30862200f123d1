# ----------------------------------------------------------------------
# save.tcl    Checkpoint of a stage
# ----------------------------------------------------------------------

write_db  $results/$stage.odb.new
write_def $results/$stage.def
write_verilog $results/$stage.v
file rename -force $results/$stage.odb.new $results/$stage.odb
