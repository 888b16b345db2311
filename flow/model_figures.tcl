# Output ports of the flat block at one corner: clock-to-output and the block's own load, for flow/model_figures.py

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

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc ff {farads} {
  return [format %.3f [expr {$farads * 1e15}]]
}

# Clock-to-output of every output port, both edges, after its launching edge at the clock port. The path's tag
# names the clock and its edge as its fourth and fifth words. A path that does not start at a clock port would
# be an input feeding the output, which the model's clock arcs do not describe, so its start is written instead.
set scene [sta::cmd_scene]
set rows {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  set arrivals {max {} min {}}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        set clock [sta::find_clock [lindex $tag 3]]
        set start [lindex [$path pins] end]
        if {$clock eq "NULL" || ![sta::is_clock_src $start]} {
          lappend clocks "from:[get_full_name $start]"
          continue
        }
        set edge_time [$clock time [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]]
        dict lappend arrivals $side [expr {[$path arrival] - $edge_time}]
        lappend clocks [get_full_name $start]
      }
      $paths finish
    }
  }
  set latest ""
  set earliest ""
  if {[llength [dict get $arrivals max]]} {
    set latest [ps [tcl::mathfunc::max {*}[dict get $arrivals max]]]
  }
  if {[llength [dict get $arrivals min]]} {
    set earliest [ps [tcl::mathfunc::min {*}[dict get $arrivals min]]]
  }

  # net of the port, its drivers and its other pins
  set net [[$pin term] net]
  set drivers {}
  set driver_inputs 0
  set other_pins 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set net_pin [$pins next]
    if {[$net_pin is_top_level_port]} {
      continue
    }
    if {[$net_pin is_driver]} {
      set instance [$net_pin instance]
      lappend drivers [get_property $instance ref_name]
      incr driver_inputs [llength [get_pins -of_objects $instance -filter direction==input]]
    } else {
      incr other_pins
    }
  }
  $pins finish

  # The SDC's loads sit on the port pins, so the rest of the net is the block's own.
  set other_ports -1
  set ports_load 0.0
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set net_port [[[$terms next] pin] port]
    set ports_load [expr {$ports_load + [sta::port_ext_pin_cap $net_port max] + [sta::port_ext_wire_cap $net_port max]}]
    incr other_ports
  }
  $terms finish
  set total [$net capacitance $scene max]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  lappend rows [list $name [join [lsort -unique $clocks] ,] $latest $earliest [get_full_name $net] [join $drivers ,] \
                  $driver_inputs $other_ports $other_pins [ff $load] [ff [$net wire_capacitance $scene max]] [ff $total] \
                  [ff [expr {$total - $ports_load}]]]
}

set table $::env(PORT_TABLE)
set out [open $table.part w]
puts $out [join {port clock_port latest_ps earliest_ps net driver driver_inputs other_ports other_pins load_ff wire_ff \
                   net_ff share_ff} "\t"]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out
file rename -force $table.part $table
puts "model_figures: [llength $rows] outputs written to $table"
