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
