# Clock trees for clk and pclk, with the SRAM clock gates hung on the register leaves

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# slice registers hold their sites
source $::env(FLOW_DIR)/slice_hold.tcl

source $::env(FLOW_DIR)/ports.tcl
detailed_placement

# SRAM clock gates off the tree
# Every macro clock pin has a clock gate of its own. The tree builder would put the macros on a separate tree
# that arrives far from the registers, so each gate's clock input is taken off before the tree is built and
# joined to the register leaf level beside its macro afterwards, where the gate stands in for a leaf buffer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sram_gates {}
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
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend sram_gates [list $gate $clock_pin [$clock_pin getNet] $iterm]
  }
}
if {[llength $sram_gates] != $::env(SRAM_CLOCK_PINS)} {
  error "[llength $sram_gates] SRAM clock gates found, [set ::env(SRAM_CLOCK_PINS)] expected"
}
foreach entry $sram_gates {
  [lindex $entry 1] disconnect
}
puts "SRAM clock gates taken off the tree: [llength $sram_gates]"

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
set gates_sized 0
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

  # A twin behind a clock gate doubles the gate's load, which made an ICGx1 50 ps slow and its branch the
  # latest of the tree, so that gate takes the leaf strength too.
  set gate [driver_of $feed]
  if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    [$gate getInst] swapMaster [[ord::get_db] findMaster $::env(LEAF_GATE_CELL)]
    incr gates_sized
  }
}
puts "Clock leaves split for their width: $split_count, clock gates sized up for a twin: $gates_sized"

# Registers on branch nets go to the nearest leaf below
# The tree builder can leave a lone register on a branch net among its buffers. In backend run 10 one such
# flop sat 16 ps of wire from a BUFx12 branch and saw 64 ps of clock slew at TT against the kit's 60, so it
# moves to the nearest leaf net under that branch.
proc leaf_nets_below {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    set below [leaf_nets_below $out]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves [list $out $inst]
    }
  }
  return $leaves
}

set moved_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$branch || ![llength $registers]} {
    continue
  }
  set leaves [leaf_nets_below $net]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best inf
    foreach entry $leaves {
      lassign $entry leaf_net leaf_buffer
      lassign [$leaf_buffer getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf_net
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved_count
    puts "Register [[$iterm getInst] getName] moved from branch [$net getName] to leaf [$nearest getName]"
  }
}
puts "Registers moved from branch nets to leaves: $moved_count"

# SRAM clock gates on the register tree
# Each gate stands beside its macro's clock pin, fed from the net that feeds the nearest register leaf, so
# that the macro is clocked with the registers around it. A macro clock pin loads about as much as forty
# flops, so the gate takes the strength of a leaf buffer.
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

set gate_master [[ord::get_db] findMaster $::env(LEAF_GATE_CELL)]
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_gates {
  lassign $entry gate clock_pin root macro_pin
  set box [$macro_pin getBBox]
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
    error "no register leaf on the clock of [$gate getName]"
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  $clock_pin connect $feed
  $gate swapMaster $gate_master
  $gate setLocation [expr {min($pin_x, [[$block getCoreArea] xMax] - [$gate_master getWidth])}] $pin_y
  $gate setPlacementStatus PLACED
  puts "SRAM gate [$gate getName] hangs on the leaf level beside [$nearest getName], [expr {$best / $dbu}] um away"
}

# latency balance by measurement
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement

write_db $::env(STAGE_DIR)/tree.odb
