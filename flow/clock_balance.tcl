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

# A clock buffer named KIND buf_CLOCK_N from FEED to LOADS, placed on top of NEAR for legalisation to move
proc balance_insert {block kind clock feed loads near {master ""}} {
  if {$master eq ""} {
    set master $::env(CLOCK_BALANCE_BUFFER)
  }
  set index 0
  while {[$block findInst ${kind}buf_${clock}_$index] ne "NULL" || [$block findNet ${kind}net_${clock}_$index] ne "NULL"} {
    incr index
  }
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${kind}buf_${clock}_$index]
  set extra_net [odb::dbNet_create $block ${kind}net_${clock}_$index]
  $extra_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $extra_net
  }
  foreach iterm [$extra getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $extra_net
    }
  }
  lassign [$near getLocation] x y
  $extra setLocation $x $y
  $extra setPlacementStatus PLACED
  return $extra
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
      if {$gate} {
        set clock_pin [$inst findITerm CLK]
        set extra [balance_insert $block balance $clock [$clock_pin getNet] [list $clock_pin] $inst]
      } else {
        set feed [[$inst getFirstOutput] getNet]
        set loads {}
        foreach iterm [$feed getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set extra [balance_insert $block balance $clock $feed $loads $inst]
      }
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
# Within a group the leaves still differ by up to 30 ps. Each leaf whose registers arrive more than the limit
# before the clock's mean gets a buffer in front of it, unless that would take it more than half the limit past
# the mean. Leaves that capture data inputs get a smaller buffer, only beyond the input limit and only while they
# stay before the mean: at the mean a port input needs about 40 ps of hold delay at FF, which took two hold cells
# and 173 ps of the input's 280 ps at SS in the first 800 ps tree.
proc balance_leaves {block clock limit input_limit} {
  # leaves that capture data inputs
  set input_leaves {}
  foreach port [get_ports {ref_* src_* res_ready apb_*}] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      set leaf [balance_clock_driver [[sta::sta_to_db_pin $clock_pin] getNet]]
      if {$leaf ne ""} {
        dict set input_leaves [[$leaf getInst] getName] 1
      }
    }
  }

  # other leaves end at most half the limit past the mean, input leaves no later than the mean
  set steps [dict create other [expr {2 * $limit}] input [expr {2 * $limit}]]
  set measured {}
  set first {}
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

    # the first buffer of each kind gives the step for the next rounds
    dict for {kind entry} $first {
      lassign $entry name offset
      if {![dict exists $measured $kind] && [dict exists $leaves $name]} {
        dict set steps $kind [expr {[balance_mean [dict get $leaves $name]] - $offset}]
        dict set measured $kind 1
        puts [format "clock balance %s: a buffer in front of a%s leaf adds %.1f ps" $clock \
          [expr {$kind eq "input" ? "n input" : ""}] [dict get $steps $kind]]
      }
    }

    set moved 0
    dict for {name offsets} $leaves {
      set offset [balance_mean $offsets]
      set kind [expr {[dict exists $input_leaves $name] ? "input" : "other"}]
      set step [dict get $steps $kind]
      if {$kind eq "input"} {
        set master $::env(CLOCK_INPUT_BUFFER)
        set move [expr {$offset < -$input_limit && $offset + $step <= 0}]
      } else {
        set master $::env(CLOCK_BALANCE_BUFFER)
        set move [expr {$offset < -$limit && $offset + $step <= $limit / 2.0}]
      }
      if {!$move} {
        continue
      }
      set leaf [$block findInst $name]
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set input_pin $iterm
        }
      }
      balance_insert $block leaf $clock [$input_pin getNet] [list $input_pin] $leaf $master
      if {![dict exists $first $kind]} {
        dict set first $kind [list $name $offset]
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
  balance_leaves $block $clock $::env(CLOCK_LEAF_LIMIT) $::env(CLOCK_INPUT_LIMIT)
}
