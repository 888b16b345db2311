# Figures that several back-end stages report

# worst and total slack by corner, one line each
proc timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
    lappend lines [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
    lappend lines [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
  }
  return [join $lines "\n"]
}

# paths by corner into the stage's folder
proc write_path_reports {folder prefix} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
      > $folder/${prefix}setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      > $folder/${prefix}hold_$corner.rpt
  }
}

# Register clock arrivals by clock and corner, insertion delay (mean) and spread, as sign-off measures them
proc report_clock_arrivals {} {
  set lines {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner $time
      }
    }
    dict for {corner times} $by_corner {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "clock %s %s: %d registers, insertion %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
        $clock $corner [llength $times] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
        [expr {($high - $low) * 1e12}]]
    }
  }
  return [join $lines "\n"]
}

# Worst hold path into each endpoint, by corner, with its launch and capture clock nets
proc clock_net_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_property $pin full_name]
  set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet $instance/$name]
    if {$clock_pin ne ""} {
      set net [get_nets -quiet -of_objects $clock_pin]
      if {$net ne ""} {
        return [get_full_name $net]
      }
    }
  }
  return none
}

proc write_hold_paths {file} {
  set rows {}
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      set endpoint [get_property $path_end endpoint]
      set name [get_full_name $endpoint]
      set slack [get_property $path_end slack]
      if {![dict exists $rows $name]} {
        set startpoint [get_property $path_end startpoint]
        set row [list [get_full_name $startpoint] [clock_net_of $startpoint] [clock_net_of $endpoint] {} {}]
        dict set rows $name $row
      }
      set index [expr {$corner eq "slow" ? 3 : 4}]
      dict set rows $name [lreplace [dict get $rows $name] $index $index [format %.2f $slack]]
    }
  }

  set handle [open $file w]
  puts $handle "# endpoint\tstartpoint\tlaunch_clock_net\tcapture_clock_net\thold_slow_ps\thold_fast_ps"
  dict for {name row} $rows {
    puts $handle [join [concat [list $name] $row] "\t"]
  }
  close $handle
  puts "hold paths: [dict size $rows] endpoints written to $file"
}
