# Timing repair at both corners on the clock trees, after the scan chains were ordered by clock leaf

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/slice_hold.tcl

# timing with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/backend_report.tcl
puts [timing_summary]

# setup first, then hold with margin; the shift paths are in, since scan_en is free in the flow's SDC
source $::env(FLOW_DIR)/hold_margin.tcl
set margin_pins [repair_setup_and_hold]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
finish_hold_repair $margin_pins

# reports
set reports $::env(STAGE_DIR)
write_path_reports $reports ""
report_clock_skew > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt
set summary [open $reports/summary.rpt w]
puts $summary [timing_summary]
puts $summary [report_clock_arrivals]
close $summary
report_design_area >> $reports/summary.rpt

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
