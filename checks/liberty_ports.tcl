# Flat timing of every port at one corner, as arcs from the clock pin, for checks/liberty_ports.py
# Inputs: VIEW_NETLIST, VIEW_SPEF, VIEW_SDC, VIEW_LIBS and PORT_TABLE (output) in the environment.

foreach name {VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_LIBS PORT_TABLE} {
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
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
sta::find_requireds

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Paths at a vertex, both edges, on one side (max or min), as {clock edge_time required arrival bound slack}. A path's
# tag names its clock and the clock's edge as its fourth and fifth words, and any exception state last. That state
# may be one that the path could still meet further on, so only a max_delay that starts at this port is a bound.
proc paths_at {vertex side name} {
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      set clock [lindex $tag 3]
      if {[sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge_time [[sta::find_clock $clock] time [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]]
      set bound 0
      foreach {match from} [regexp -all -inline {PathDelay \S+ -max -from \{([^\}]*)\}} $tag] {
        if {$name in [split [string map {", " ,} $from] ,]} {
          set bound 1
        }
      }
      lappend found [list $clock $edge_time [$path required] [$path arrival] $bound [$path slack]]
    }
    $paths finish
  }
  return $found
}

# The clock edge sits at 0 at the clock port. An input's setup is the period less its latest allowed arrival and
# its hold is its earliest allowed arrival. An output's clock-to-output is its latest and earliest arrival after
# its launching edge.
set out [open $::env(PORT_TABLE) w]
puts $out "port\tdirection\tclock\tperiod\tsetup\thold\tlatest\tearliest\tnote"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  set vertex [lindex [$pin vertices] 0]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  # An input that drives nothing (a spare bit of a bus) has no requirement to state.
  if {[get_property $port direction] eq "input" && [llength [get_fanout -from $port -pin_levels 1]] < 2} {
    continue
  }
  set clock ""
  set setup ""
  set hold ""
  set latest ""
  set earliest ""
  set note ""
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} {
      set bounded [lmap path [paths_at $vertex $side $name] {
        if {abs([lindex $path 5]) > 1e-6} continue
        set path
      }]
      if {![llength $bounded]} {
        continue
      }
      if {[lindex $bounded 0 4]} {
        set note max_delay
      }
      set requireds [lmap path $bounded {lindex $path 2}]
      set clock [lindex $bounded 0 0]
      if {$side eq "max"} {
        set setup [ps [expr {[[sta::find_clock $clock] period] - [tcl::mathfunc::min {*}$requireds]}]]
      } else {
        set hold [ps [tcl::mathfunc::max {*}$requireds]]
      }
    }
  } else {
    foreach side {max min} {
      set paths [paths_at $vertex $side $name]
      if {![llength $paths]} {
        continue
      }
      set clock [lindex $paths 0 0]
      set arrivals [lmap path $paths {expr {[lindex $path 3] - [lindex $path 1]}}]
      if {$side eq "max"} {
        set latest [ps [tcl::mathfunc::max {*}$arrivals]]
      } else {
        set earliest [ps [tcl::mathfunc::min {*}$arrivals]]
      }
    }
  }
  if {$clock ne ""} {
    puts $out [join [list $name [get_property $port direction] $clock [ps [[sta::find_clock $clock] period]] \
                       $setup $hold $latest $earliest $note] "\t"]
  }
}

# clock insertion at the registers, earliest and latest, after each register's own edge
foreach clock [all_clocks] {
  set latencies {late {} early {}}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach {side key} {max late min early} {
      foreach path [paths_at $vertex $side ""] {
        dict lappend latencies $key [expr {[lindex $path 3] - [lindex $path 1]}]
      }
    }
  }
  if {[llength [dict get $latencies late]]} {
    puts $out [join [list [get_name $clock] clock [get_name $clock] [ps [$clock period]] "" "" \
                       [ps [tcl::mathfunc::max {*}[dict get $latencies late]]] \
                       [ps [tcl::mathfunc::min {*}[dict get $latencies early]]] ""] "\t"]
  }
}
close $out
puts "liberty_ports: port timing written to $::env(PORT_TABLE)"
