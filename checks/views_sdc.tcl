# One mode and corner of the hand-off views in a fresh OpenSTA session: netlist, Liberty, SPEF and the mode's SDC
# Run by checks/views_sdc.py as: sta -no_init -exit checks/views_sdc.tcl, with VIEW_NETLIST, VIEW_SPEF, VIEW_SDC and
# VIEW_LIBS in the environment.

foreach name {VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design kalyke_ifs

# Every warning from here on counts against the views.
puts "VIEWS_SDC begin"
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
check_setup -verbose
puts "VIEWS_SDC end"

# Drivers without parasitics, of which only those with a load count: the unread inputs and the dangling
# outputs of cells have no net in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[llength [get_fanout -from $driver -pin_levels 1]] > 1} {
    lappend loaded $name
  }
}
puts "VIEWS_SDC unannotated [llength $loaded] [lrange $loaded 0 4]"

puts [format "VIEWS_SDC setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "VIEWS_SDC hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
