# Clock-pin slew and clock arrivals at the typical corner, on the final parasitics

foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(STAGE_DIR)/$::env(DESIGN).spef

# register and macro clock pins
set worst 0.0
set worst_pin ""
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins [concat $pins [get_pins -quiet [$inst getName]/*clk]]
  }
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

source $::env(FLOW_DIR)/backend_report.tcl
set report [open $::env(STAGE_DIR)/clock_slew.txt w]
puts $report [format "clock_pin_slew_typical_ps %.1f (%s)" $worst $worst_pin]
puts $report [report_clock_arrivals]
close $report
