# Hold cells of a routed database by the register that launches into them, at the fast corner alone
#
# Environment: STAGE_INPUT (database), SPEF (its fast-corner parasitics; empty for a database before detailed
# routing, whose parasitics are then estimated from placement with the kit's wire model in TECH_RC and clock
# wires on CLOCK_WIRE_LAYER, as the flow's stages estimate them), CHECK_SDC (the func mode's SDC), FAST_LIBS and
# MACRO_LIBS (Liberty), OUT (report file).
#
# A hold cell is an HB* delay cell. Each is followed back, through hold cells, buffers and inverters, to the cell
# that drives its chain, and forward through the same to the pins that it delays. The driver is put in one
# class: a register on a leaf that captures data inputs (an input leaf, as flow/clock_balance.tcl finds them), a
# register on another leaf, an SRAM, an input port, or logic. The loads are scan-in pins, SRAM pins and logic
# (register data pins and gates), in any mix. For the register names with the most hold cells, the report gives
# the mean clock arrival of the launching and capturing registers, and for input-leaf registers the worst hold
# paths to logic with their launch and capture clock arrivals.

suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set estimated [expr {![info exists ::env(SPEF)] || $::env(SPEF) eq ""}]
if {$estimated} {
  source $::env(TECH_RC)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
} else {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc is_hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

# hold cells, buffers and inverters, through which a chain is followed to its driver and its loads, since the
# kit's scan flops have only QN and an inverter often stands between a register and its loads
proc is_passed {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [string match BUF* $master] || [string match INV* $master]}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

# The cell (or port) that drives a net: {kind name}, kind "inst", "port" or "none".
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list inst [$term getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none ""]
}

# The leaf buffer that drives a register's clock pin, or "".
proc clock_leaf {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || $term eq ""} {
    return ""
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [net_driver $net] kind driver
  return [expr {$kind eq "inst" ? [$driver getName] : ""}]
}

# leaves that capture data inputs, found as flow/clock_balance.tcl finds them
set input_leaves {}
foreach port [get_ports {ref_* src_* res_ready apb_*}] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set leaf [clock_leaf $inst]
    if {$leaf ne ""} {
      dict set input_leaves $leaf 1
    }
  }
}

# mean clock arrival of the clk registers at this corner
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set value [get_property $pin arrival_min_rise]
  if {$value ne ""} {
    lappend arrivals $value
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

# every chain of hold cells, from its head
set counts {}
set scan_hops {}
set mixed_scan_pins {}
set on_scan 0
set scan_only 0
set stems {}
set stem_launch {}
set stem_capture {}
set drivers {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  # back to the first cell that is not a hold cell
  set head $inst
  for {set step 0} {$step < 64} {incr step} {
    set net [input_net $head]
    lassign [net_driver $net] kind driver
    if {$kind eq "inst" && [is_passed $driver]} {
      set head $driver
    } else {
      break
    }
  }
  if {$kind eq "port"} {
    set source "input port"
  } elseif {$kind ne "inst"} {
    set source "none"
  } elseif {[string match fake* [[$driver getMaster] getName]]} {
    set source "SRAM"
  } elseif {[set leaf [clock_leaf $driver]] ne ""} {
    set source [expr {[dict exists $input_leaves $leaf] ? "register, input leaf" : "register, other leaf"}]
    dict incr drivers [$driver getName]
  } else {
    set source "logic"
  }
  # forward through hold cells to the pins delayed
  set pins {}
  set captures {}
  set scan_pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [output_net $current]
    if {$net eq ""} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_passed [$load getInst]]} {
        lappend pending [$load getInst]
      } else {
        if {[[$load getMTerm] getName] eq "SI"} {
          dict set pins scan-in 1
          lappend scan_pins "[[$load getInst] getName]/SI"
        } elseif {[string match fake* [[[$load getInst] getMaster] getName]]} {
          dict set pins SRAM 1
        } else {
          dict set pins logic 1
          if {[[$load getInst] findITerm CLK] ne "NULL"} {
            lappend captures [[$load getInst] getName]
          }
        }
      }
    }
  }
  set sinks [join [lsort [dict keys $pins]] " + "]
  if {$sinks eq ""} {
    set sinks "none"
  }
  if {[dict exists $pins scan-in] && [dict size $pins] > 1} {
    foreach pin $scan_pins {
      dict set mixed_scan_pins $pin 1
    }
  }
  if {[dict exists $pins scan-in]} {
    incr on_scan
    if {[dict size $pins] == 1} {
      incr scan_only
      # a scan-in-only cell behind a register: the hop's leaves, for the skew between them below
      if {$kind eq "inst" && [clock_leaf $driver] ne ""} {
        foreach pin $scan_pins {
          set capture [string range $pin 0 end-3]
          lappend scan_hops [list [$driver getName] $capture \
            [expr {[clock_leaf $driver] eq [clock_leaf [$block findInst $capture]] ? "one leaf" : "two leaves"}]]
        }
      }
    }
  }
  dict incr counts "$source\t$sinks"
  if {$kind eq "inst"} {
    # registers by name with their indices taken out, logic cells as one
    regsub -all {\\?\[[0-9]+\\?\]} [$driver getName] {[]} stem
    if {[regexp {^_[0-9]+_$} $stem]} {
      set stem "(logic)"
    }
    dict incr stems "$sinks\t$stem"
    if {[clock_leaf $driver] ne ""} {
      dict lappend stem_launch $stem [$driver getName]
      dict lappend stem_capture $stem {*}$captures
    }
  }
}

puts $out "database $::env(STAGE_INPUT), parasitics [expr {$estimated ? "estimated from placement" : $::env(SPEF)}]"
puts $out "hold cells $total, clk registers' mean clock arrival at FF [format %.1f $mean] ps"
puts $out "input leaves [dict size $input_leaves]"
puts $out "hold cells whose loads include a scan-in pin $on_scan, of them with scan-in pins alone $scan_only"
puts $out ""
puts $out "driver class\tloads\thold cells"
foreach key [lsort [dict keys $counts]] {
  puts $out "$key\t[dict get $counts $key]"
}

# the delay of one hold cell at this corner, input to output on the earliest rising edge
set delays {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set in_pin [get_pins -quiet [$inst getName]/A]
  set out_pin [get_pins -quiet [$inst getName]/Y]
  if {$in_pin ne "" && $out_pin ne ""} {
    set in_arrival [get_property $in_pin arrival_min_rise]
    set out_arrival [get_property $out_pin arrival_min_rise]
    if {$in_arrival ne "" && $out_arrival ne ""} {
      lappend delays [expr {$out_arrival - $in_arrival}]
    }
  }
}
if {[llength $delays]} {
  set delays [lsort -real $delays]
  set cell_delay [format "hold cell delay at FF over %d cells: %.1f (least), %.1f (median), %.1f ps (most)" \
    [llength $delays] [lindex $delays 0] [lindex $delays [expr {[llength $delays] / 2}]] [lindex $delays end]]
} else {
  set cell_delay "hold cell delay at FF: none timed"
}

# The scan-in pins behind cells that also delay logic: their hold slack with the cells in place tells whether
# the scan hop needed the delay too.
set slacks {}
foreach pin [dict keys $mixed_scan_pins] {
  set value [get_property [get_pins $pin] slack_min]
  if {$value ne "" && $value < 1e6} {
    lappend slacks $value
  }
}
puts $out ""
puts $out $cell_delay
if {[llength $slacks]} {
  set slacks [lsort -real $slacks]
  puts $out [format "scan-in pins behind hold cells that also delay logic: %d, hold slack at FF %+.1f (least), %+.1f (median), %+.1f ps (most)" \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $slacks end]]
} else {
  puts $out "scan-in pins behind hold cells that also delay logic: none timed"
}

# Scan hops with scan-in-only cells, within one leaf or between two, with the capture clock's lead over the
# launch clock: a hop between two leaves that runs from an earlier to a later leaf needs that much more hold.
puts $out ""
puts $out "scan hops behind scan-in-only hold cells: leaves, hops, capture clock less launch clock (least, median, most, ps)"
foreach kind {"one leaf" "two leaves"} {
  set skews {}
  foreach hop [lsort -unique $scan_hops] {
    lassign $hop launch capture hop_kind
    if {$hop_kind ne $kind} {
      continue
    }
    set launch_clock [get_property [get_pins $launch/CLK] arrival_min_rise]
    set capture_clock [get_property [get_pins $capture/CLK] arrival_min_rise]
    if {$launch_clock ne "" && $capture_clock ne ""} {
      lappend skews [expr {$capture_clock - $launch_clock}]
    }
  }
  if {[llength $skews]} {
    set skews [lsort -real $skews]
    puts $out [format "%s\t%d\t%+.1f\t%+.1f\t%+.1f" $kind [llength $skews] [lindex $skews 0] \
      [lindex $skews [expr {[llength $skews] / 2}]] [lindex $skews end]]
  } else {
    puts $out "$kind\t0"
  }
}

# the drivers with the most hold cells
puts $out ""
puts $out "drivers by name, indices taken out (at least 5 hold cells)"
puts $out "hold cells\tloads\tdriver"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $stems] {
  if {$count >= 5} {
    lassign [split $key \t] sinks stem
    puts $out "$count\t$sinks\t$stem"
  }
}

# For the register names with the most hold cells, the mean clock arrival of the launching registers and of
# the registers that the cells' functional loads capture into: a capture clocked later than its launch is
# what a direct register-to-register path needs hold cells for.
proc mean_clock {names} {
  set values {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      set value [get_property $pin arrival_min_rise]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}
puts $out ""
puts $out "registers by name with at least 20 hold cells: mean clock arrival at FF of launch and functional capture (ps)"
puts $out "driver\tlaunch\tcapture"
dict for {stem names} $stem_launch {
  if {[llength $names] >= 20} {
    set captures [expr {[dict exists $stem_capture $stem] ? [dict get $stem_capture $stem] : {}}]
    puts $out "$stem\t[mean_clock $names]\t[mean_clock $captures]"
  }
}

# clock arrival of the registers that drive hold cells, by leaf class
puts $out ""
puts $out "registers driving hold cells: leaf class, registers, hold cells, mean clock offset from the clock mean (ps)"
foreach class {input other} {
  set registers 0
  set cells 0
  set offsets {}
  dict for {name count} $drivers {
    set inst [$block findInst $name]
    set is_input [dict exists $input_leaves [clock_leaf $inst]]
    if {($class eq "input") != $is_input} {
      continue
    }
    incr registers
    incr cells $count
    set value [get_property [get_pins $name/CLK] arrival_min_rise]
    if {$value ne ""} {
      lappend offsets [expr {$value - $mean}]
    }
  }
  set offset [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / double([llength $offsets]) : 0}]
  puts $out [format "%s leaf\t%d\t%d\t%+.1f" $class $registers $cells $offset]
}

# worst hold paths from input-leaf registers into functional pins, with the clock arrivals at both ends
puts $out ""
puts $out "worst hold paths from input-leaf registers that drive hold cells to register data pins (ps)"
puts $out "launch register\tcapture pin\tslack\tlaunch clock\tcapture clock"
set launch_pins {}
dict for {name count} $drivers {
  if {[dict exists $input_leaves [clock_leaf [$block findInst $name]]]} {
    lappend launch_pins [get_pins $name/CLK]
  }
}
if {[llength $launch_pins]} {
  # each path is read into plain values at once, since a later query frees the path ends
  set found {}
  foreach path [find_timing_paths -path_delay min -from $launch_pins -group_path_count 40 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set shown 0
  foreach entry $found {
    lassign $entry start end_name slack
    set capture_inst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
    set capture_clock [expr {$capture_inst eq "" ? "" : [get_pins -quiet $capture_inst/CLK]}]
    # register data pins only: not scan-in, SRAM or port ends
    if {[string match */SI $end_name] || $capture_clock eq "" || $shown >= 10} {
      continue
    }
    incr shown
    set launch_inst [string range $start 0 [expr {[string last / $start] - 1}]]
    puts $out [format "%s\t%s\t%+.1f\t%.1f\t%.1f" $launch_inst $end_name $slack \
      [get_property [get_pins $launch_inst/CLK] arrival_min_rise] [get_property $capture_clock arrival_min_rise]]
  }
}
close $out
puts "hold sources written to $::env(OUT)"
