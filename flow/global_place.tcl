# Timing-driven global placement around the fixed macros and slices
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)

# ABC's buffers are dropped, so that repair sizes the fanout from placed wires.
remove_buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# supplies of the cells that timing-driven placement added
global_connect

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb

estimate_parasitics -placement
puts "gpl: worst setup slack at SS [sta::worst_slack -max -scene slow] ps"
