# Clock latency balance by measurement, after the tree and its edits
#
# The tree builder balances the gated and free parts of a clock with chains of delay buffers (delaybuf_*), sized
# from its own wire model and before the leaves are split, the branch registers moved and the SRAM gates hung.
# In backend run 10 the free registers behind their four-buffer chain arrived 30 to 60 ps after the gated
# registers that they feed, which made the clock spread at SS 66 ps and set the worst setup paths at 800 ps.
# Here the registers are grouped by the nearest clock gate or delay buffer above them and timed at the slow corner
# on placement parasitics. The group whose mean is farthest from the clock's mean gets one delay buffer fewer or
# one more (in front of its gate, or after its delay buffer), until every group lies within 60% of a buffer's
# delay of the mean. Each leaf whose registers still arrive more than CLOCK_LEAF_LIMIT early then gets a buffer
# in front of it.

proc balance_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate or delay buffer nearest above a register clock pin, or "" for a register that has neither
proc balance_is_delay {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] || [string match balancebuf_* [$inst getName]]}]
}

proc balance_nearest_point {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[balance_is_delay $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc balance_input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Arrival at the slow corner of every register clock pin of a clock, by nearest delay buffer
proc balance_groups {block clock} {
  set groups {}
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match {SDFH*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set point [balance_nearest_point $iterm]
    lappend all $arrival
    if {$point ne ""} {
      dict lappend groups [$point getName] $arrival
    }
  }
  return [list $groups $all]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_clock {block clock buffer_delay} {
  set direction {}
  set added 0
  set removed 0
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    lassign [balance_groups $block $clock] groups all
    if {![llength $all]} {
      break
    }
    set target [balance_mean $all]
    set worst ""
    set worst_offset 0.0
    dict for {name arrivals} $groups {
      if {[llength $arrivals] < 4} {
        continue
      }
      set offset [expr {[balance_mean $arrivals] - $target}]
      # a group moves one way only, so that no buffer comes back
      if {[dict exists $direction $name] && [dict get $direction $name] * $offset > 0} {
        continue
      }
      if {abs($offset) > abs($worst_offset)} {
        set worst $name
        set worst_offset $offset
      }
    }
    puts [format "clock balance %s round %d: mean %.1f ps, spread %.1f ps, farthest group %s at %+.1f ps" \
      $clock $round $target [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {$worst eq "" ? "none" : $worst}] $worst_offset]
    if {$worst eq "" || abs($worst_offset) < 0.6 * $buffer_delay} {
      break
    }
    set inst [$block findInst $worst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$worst_offset > 0} {
      # one buffer fewer: a delay buffer's loads move to its input net; a gate behind a delay buffer that also
      # drives other loads is moved to that buffer's input net alone
      if {$gate} {
        set clock_pin [$inst findITerm CLK]
        set feeder [balance_clock_driver [$clock_pin getNet]]
        set feeder [expr {$feeder eq "" ? "" : [$feeder getInst]}]
        if {$feeder eq "" || ![balance_is_delay $feeder]} {
          dict set direction $worst 1
          continue
        }
        if {[llength [[[$feeder getFirstOutput] getNet] getITerms]] != 2} {
          set input [balance_input_net $feeder]
          $clock_pin disconnect
          $clock_pin connect $input
          incr removed
          dict set direction $worst -1
          continue
        }
        set inst $feeder
      }
      set output [[$inst getFirstOutput] getNet]
      set input [balance_input_net $inst]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      dict set direction $worst -1
      set above [balance_clock_driver $input]
      if {$above ne ""} {
        dict set direction [[$above getInst] getName] -1
      }
    } else {
      # one buffer more: in front of a gate's clock pin, or between a delay buffer and its loads
      set index $added
      while {[$block findInst balancebuf_${clock}_$index] ne "NULL" || [$block findNet balancenet_${clock}_$index] ne "NULL"} {
        incr index
      }
      set extra [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)] \
        balancebuf_${clock}_$index]
      set extra_net [odb::dbNet_create $block balancenet_${clock}_$index]
      $extra_net setSigType CLOCK
      if {$gate} {
        set clock_pin [$inst findITerm CLK]
        set feed [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $extra_net
      } else {
        set feed [[$inst getFirstOutput] getNet]
        foreach iterm [$feed getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $extra_net
          }
        }
      }
      foreach iterm [$extra getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $extra_net
        }
      }
      lassign [$inst getLocation] x y
      $extra setLocation $x $y
      $extra setPlacementStatus PLACED
      incr added
      dict set direction $worst 1
      dict set direction [$extra getName] 1
    }
  }
  puts "clock balance $clock: $removed delay buffers removed or bypassed, $added added"
}

# One delay buffer's delay at the slow corner, from the first chain of the clock
proc balance_buffer_delay {block clock} {
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*_$clock" [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set in [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/Y] arrival_max_rise]
    if {$in ne "" && $out ne ""} {
      return [expr {$out - $in}]
    }
  }
  return ""
}

# Leaves
# Within a group the leaves still differ by up to 30 ps, and the registers at the ports sit on early leaves.
# Each leaf whose registers arrive more than the limit before the clock's mean gets a buffer in front of it,
# as long as that brings them nearer the mean, so the leaves end within about half a buffer of it.
proc balance_leaves {block clock limit} {
  set step ""
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [balance_groups $block $clock] groups all
    set mean [balance_mean $all]
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set leaf [balance_clock_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        continue
      }
      dict lappend leaves [[$leaf getInst] getName] [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    # the first buffer's measured step serves for the next rounds
    if {$step eq "" && $round > 0 && [dict exists $leaves $first_leaf]} {
      set step [expr {[balance_mean [dict get $leaves $first_leaf]] - $first_offset}]
      puts [format "clock balance %s: a buffer in front of a leaf adds %.1f ps" $clock $step]
    }
    set moved 0
    dict for {name offsets} $leaves {
      set offset [balance_mean $offsets]
      set expected [expr {$step eq "" ? $limit : $step}]
      if {$offset > -$limit || abs($offset + $expected) >= abs($offset)} {
        continue
      }
      set leaf [$block findInst $name]
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set input_pin $iterm
        }
      }
      set feed [$input_pin getNet]
      set index $added
      while {[$block findInst leafbuf_${clock}_$index] ne "NULL" || [$block findNet leafnet_${clock}_$index] ne "NULL"} {
        incr index
      }
      set extra [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)] leafbuf_${clock}_$index]
      set extra_net [odb::dbNet_create $block leafnet_${clock}_$index]
      $extra_net setSigType CLOCK
      $input_pin disconnect
      $input_pin connect $extra_net
      foreach iterm [$extra getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $extra_net
        }
      }
      lassign [$leaf getLocation] x y
      $extra setLocation $x $y
      $extra setPlacementStatus PLACED
      if {$step eq "" && $round == 0 && !$moved} {
        set first_leaf $name
        set first_offset $offset
      }
      incr added
      incr moved
      puts [format "clock balance %s: leaf %s at %+.1f ps gets a buffer" $clock $name $offset]
    }
    if {!$moved} {
      break
    }
  }
  puts "clock balance $clock: $added buffers in front of leaves"
}

set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  estimate_parasitics -placement
  set buffer_delay [balance_buffer_delay $block $clock]
  if {$buffer_delay eq ""} {
    puts "clock balance $clock: no delay buffer"
    continue
  }
  puts [format "clock balance %s: one delay buffer takes %.1f ps at the slow corner" $clock $buffer_delay]
  balance_clock $block $clock $buffer_delay
  balance_leaves $block $clock $::env(CLOCK_LEAF_LIMIT)
}
