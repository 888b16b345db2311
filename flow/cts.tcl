# Clock trees for clk and pclk, then timing repair at both corners

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# slice registers hold their sites
source $::env(FLOW_DIR)/slice_hold.tcl

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a separate macro tree that arrives far from the registers,
# so their pins are taken off before the tree is built and joined to its register leaves afterwards.
set macro_clocks {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_register_clock]} {
      continue
    }
    dict lappend macro_clocks [$inst getName] [list $iterm $net]
  }
}
dict for {name pins} $macro_clocks {
  foreach pin $pins {
    lassign $pin iterm net
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [dict size $macro_clocks] macros"

# trees
# The buffers and dummy loads come from the slow corner's library: a cell taken from the fast corner's has no
# physical master in this session (CTS-0118).
clock_tree_synthesis \
  -library $::env(CTS_LIBRARY) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clock pins on the register tree
# Each macro gets its own buffer beside its clock pin, fed from the net that feeds the nearest register leaf,
# so it arrives with the registers around it. A fakeram clock pin loads about as much as forty flops.
proc register_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set out [$output getNet]
    foreach load [$out getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
    lappend leaves {*}[register_leaves $out]
  }
  return $leaves
}

dict for {name pins} $macro_clocks {
  set root [lindex $pins 0 1]
  set box [[lindex $pins 0 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best inf
  foreach leaf [lsort -unique [register_leaves $root]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no register leaf on the clock of $name"
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set loads {}
  foreach pin $pins {
    [lindex $pin 0] connect $feed
    lappend loads [get_pins $name/[[[lindex $pin 0] getMTerm] getName]]
  }
  set dbu [$block getDbUnitsPerMicron]
  incr macro_count
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$feed getName] -load_pins $loads \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count
  puts "Macro $name hangs on the leaf level beside [$nearest getName], [expr {$best / $dbu}] um away"
}
detailed_placement

# timing with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/backend_report.tcl
puts [timing_summary]

# setup first, then hold with margin; the shift paths are in, since scan_en is free in the flow's SDC
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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
