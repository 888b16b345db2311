# Electrical repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)

# A fanout limit of the flow's own, not the SDC's, makes repair split the
# wider control nets, such as the reset distribution, into trees.
set_max_fanout $::env(MAX_FANOUT) [current_design]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup repair on placed wires, where SLVT cells may come in.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Repair buffers are placed where the fixed slices and macros leave room.
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
