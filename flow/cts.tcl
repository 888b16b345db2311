# Clock trees for clk and pclk, then timing repair at both corners

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# slice registers hold their sites
source $::env(FLOW_DIR)/slice_hold.tcl

# A buffer at every port
# Sign-off wants a buffer or an inverter between each switching port and its logic. The scan outputs leave
# straight from their chains' last flops, and some APB, reset and test inputs reach gates directly.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk}} {
    continue
  }
  set bare 0
  set constant 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set constant 1
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare || $constant} {
    continue
  }
  incr port_count
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_count]
  set inner [odb::dbNet_create $block port_buffer_net_$port_count]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set buffer_out $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    $buffer_in connect $net
    $buffer_out connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    $buffer_in connect $net
    $buffer_out connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "Ports buffered: $port_count"
detailed_placement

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
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Wide leaves are split in two at the same level
# The descriptor registers' gated nets reach across 100 um of the core, and one BUFx24 leaf over them gave
# 77 ps of clock-pin slew at the typical corner against the kit's 60. Buffering the long wires instead added a
# level to some branches only and doubled the spread, so each leaf wider than the limit gets a twin buffer,
# fed from the same net and placed among the half of its registers farther from it.
proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set span_limit [expr {$::env(CTS_MAX_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set split_count 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_* [$leaf getName]]} {
    continue
  }
  set net [[$leaf getFirstOutput] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $span_limit} {
    continue
  }
  set horizontal [expr {[$box dx] >= [$box dy]}]
  set ordered [lsort -command [list apply {{horizontal a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$horizontal ? $ax - $bx : $ay - $by}
  }} $horizontal] $sinks]
  set half [expr {[llength $ordered] / 2}]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [sink_centre $low] low_x low_y
  lassign [sink_centre $high] high_x high_y
  set far $high
  set far_x $high_x
  set far_y $high_y
  if {abs($low_x - $leaf_x) + abs($low_y - $leaf_y) > abs($high_x - $leaf_x) + abs($high_y - $leaf_y)} {
    set far $low
    set far_x $low_x
    set far_y $low_y
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  incr split_count
  set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_count]
  set twin_net [odb::dbNet_create $block clknet_split_$split_count]
  $twin_net setSigType CLOCK
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $twin setPlacementStatus PLACED
}
puts "Clock leaves split for their width: $split_count"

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
source $::env(FLOW_DIR)/hold_margin.tcl
set margin_pins [set_hold_margins $::env(HOLD_EXTRA) $::env(HOLD_UNCERTAINTY)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
clear_hold_margins $margin_pins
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
