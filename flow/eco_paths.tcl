# The ECO's new paths at one speed grade: setup at SS and hold at FF on the ECO's extraction, each corner
# in a session of its own run, the clock arrival of each changed output's register against its neighbour's,
# and the driver of each changed output.
#
# Environment: STAGE_INPUT (the ECO's database), ECO_SPEF, ECO_GRADE (1g125 or 1g25), ECO_USED (spares in
# use), ECO_PORTS (changed outputs), ECO_OUT (report), SLOW_LIBS, FAST_LIBS and MACRO_LIBS.

suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
set sdc [expr {$::env(ECO_GRADE) eq "1g25" ? "constraints/kalyke_ifs_1g25_func.sdc" : "constraints/kalyke_ifs_func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(ECO_OUT) w]
puts $out "grade $::env(ECO_GRADE), $sdc, SS setup and FF hold in ps"

# endpoints: the D pins of the spare flops in use and of the registers that now feed a changed port
set endpoints {}
set handle [open $::env(ECO_USED)]
foreach line [split [read -nonewline $handle] "\n"] {
  lassign [split $line "\t"] name cell use
  if {[string match SDFH* $cell]} {
    lappend endpoints [list "$name/D" $use]
  }
}
close $handle
foreach port $::env(ECO_PORTS) {
  lappend endpoints [list $port "output $port"]
}
foreach port $::env(ECO_PORTS) {
  if {[string match apb_prdata* $port]} {
    set name [string map {[ \\[ ] \\]} $port]\$_SDFF_PN0_
    lappend endpoints [list "$name/D" "register $port"]
  }
}

puts $out [format "%-44s %-30s %10s %10s" endpoint use setup hold]
foreach entry $endpoints {
  lassign $entry name use
  set object [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  set setup [get_property [lindex [find_timing_paths -to $object -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $object -path_delay min -corner fast] 0] slack]
  puts $out [format "%-44s %-30s %10.1f %10.1f" [string map {\\ {}} $name] $use $setup $hold]
}

# Clock arrival at SS of each changed output's register, against the registers of the other outputs of its
# interface, and the driver of the output
proc output_register {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set register $driver
  while {$register ne "" && ![string match SDFH* [[$register getMaster] getName]]} {
    if {[$register findITerm A] eq "NULL"} {
      return [list $driver ""]
    }
    set source ""
    foreach iterm [[[$register findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    set register $source
  }
  return [list $driver $register]
}

proc clock_arrival {register} {
  return [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
}

puts $out ""
puts $out [format "%-16s %-34s %-34s %10s %22s" output driver register clock_ss "interface min/mean/max"]
foreach port $::env(ECO_PORTS) {
  lassign [output_register $port] driver register
  set prefix [lindex [split $port {[}] 0]
  set arrivals {}
  foreach bterm [$block getBTerms] {
    set plain [string map {\\ {}} [$bterm getName]]
    if {[$bterm getIoType] eq "OUTPUT" && [string first "${prefix}\[" $plain] == 0} {
      set other [lindex [output_register [$bterm getName]] 1]
      if {$other ne ""} {
        lappend arrivals [clock_arrival $other]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [format "%-16s %-34s %-34s %10.1f %8.1f/%.1f/%.1f" $port \
    "[string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName])" \
    [string map {\\ {}} [$register getName]] [clock_arrival $register] [lindex $arrivals 0] $mean [lindex $arrivals end]]
}
close $out
