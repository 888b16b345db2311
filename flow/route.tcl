# Detailed routing and antenna repair

read_db $::env(BUILD)/route/$::env(DESIGN)_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Detailed routing is the one step that gets more threads. A build may cap the router's iterations, and the
# violations left then go to an ECO on the routed database.
set_thread_count $::env(ROUTE_THREADS)
set end_iteration {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1 \
  {*}$end_iteration

# ASAP7's technology LEF states no antenna rules, so this normally finds nothing to repair.
set antenna_nets [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set_thread_count $::env(FLOW_THREADS)

set handle [open $::env(STAGE_DIR)/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set summary [open $::env(STAGE_DIR)/route_summary.txt w]
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
close $summary

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
