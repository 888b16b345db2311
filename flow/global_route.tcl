# Global routing on M2 to M7 with repair on its parasitics

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/slice_hold.tcl

# M1 holds only cell pins and rails, and M8 and M9 carry the supply mesh.
# Clock nets stay on M4 and above, as the tree's wire estimate assumed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# capacity left to each layer, from the congestion map
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -verbose

# timing on routed estimates
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/backend_report.tcl
puts [timing_summary]

# repair on the routed estimates, then legalise and reroute what moved
global_route -start_incremental
repair_design
source $::env(FLOW_DIR)/hold_margin.tcl
set margin_pins [repair_setup_and_hold]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement -verbose

# the hold cells sized on the routed estimates; a smaller cell keeps its site and its route guides
estimate_parasitics -global_routing
finish_hold_repair $margin_pins
set reports $::env(STAGE_DIR)
write_path_reports $reports grt_
set summary [open $reports/grt_summary.rpt w]
puts $summary [timing_summary]
close $summary
report_design_area >> $reports/grt_summary.rpt

# worst hold path into each endpoint, against which the extracted database's slack is compared
write_hold_paths $reports/grt_hold_paths.tsv

write_db $::env(STAGE_DIR)/$::env(DESIGN)_grt.odb
