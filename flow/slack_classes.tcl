# Setup slack by path class on a routed database with extracted parasitics, or a placed one, at the slow corner alone
#
# Times are in the SDC's unit (ps). Environment: STAGE_INPUT (database), SPEF (its slow-corner parasitics, or empty for
# a database before the clock tree, which is timed with ideal clocks on placement estimates from TECH_RC and
# CLOCK_WIRE_LAYER), CHECK_SDC (the mode's SDC),
# SLOW_LIBS and MACRO_LIBS (Liberty), OUT (report file), and optionally WORST (paths shown for each class, 3) and
# SLACK_MAX (ps, 0: the endpoints whose slack is below it are classed). Each such endpoint is put in one class: port in, port out, SRAM input, SRAM output, clock-gate enable, or
# register to register by the unit of the capturing register. For the worst paths of each class the report gives
# the launch and capture clock arrival and the split of the data path between cells and wires.

suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
} else {
  source $::env(TECH_RC)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set ::clock_tree_built $extracted
read_sdc $::env(CHECK_SDC)
if {$extracted} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 3}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
# the SRAM masters of the database, nine macros of three kinds at four lanes and eighteen of two at eight
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc master_of {pin} {
  return [get_property [get_cells [instance_of $pin]] ref_name]
}

# The unit of a register: its first hierarchical name, or "top" for the block's own registers.
proc unit_of {instance} {
  if {[regexp {^(u_[a-z_]+)\.} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^(g_inter)\[} $instance -> unit]} {
    return $unit
  }
  return top
}

proc path_class {path} {
  global macro_masters
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return "port out"
  }
  if {[get_property $start is_port]} {
    return "port in"
  }
  set end_master [master_of $end]
  if {$end_master in $macro_masters} {
    return "SRAM input"
  }
  if {[string match ICG* $end_master]} {
    return "clock-gate enable"
  }
  if {[master_of $start] in $macro_masters} {
    return "SRAM output"
  }
  return "register to register, [unit_of [instance_of $end]]"
}

# Cell and wire delay along the data path: an arc into an output pin is a cell, into an input pin a wire.
proc path_split {path} {
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      if {[get_property $pin is_port]} {
        set wire [expr {$wire + $delta}]
      } elseif {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delta}]
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set previous $arrival
  }
  return [list $cell $wire]
}

# Clock arrival at the clock pin of a register or macro, late for a launch and early for a capture, or "" for a
# port or an ideal clock.
proc clock_arrival {instance which} {
  if {!$::extracted} {
    return ""
  }
  foreach name {CLK clk wclk rclk} {
    set clock_pin [get_pins -quiet $instance/$name]
    if {$clock_pin ne ""} {
      return [get_property $clock_pin $which]
    }
  }
  return ""
}

# Whole-design figures first: a later search frees the path ends that find_timing_paths returns, so each path
# is read into plain values at once.
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set records {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  lassign [path_split $path] cell wire
  lappend records [dict create class [path_class $path] slack [get_property $path slack] \
    start [get_full_name $start] end [get_full_name $end] start_is_port [get_property $start is_port] \
    end_is_port [get_property $end is_port] first [get_property [lindex $points 0] arrival] cell $cell wire $wire]
}
# The data path starts at the launching pin, so its clock-to-output delay is added to the cells here, once the
# path ends are no longer needed.
set launched {}
foreach record $records {
  set launch ""
  if {![dict get $record start_is_port]} {
    set launch [clock_arrival [instance_of [get_pins [dict get $record start]]] arrival_max_rise]
    if {$launch ne ""} {
      dict set record cell [expr {[dict get $record cell] + [dict get $record first] - $launch}]
    }
  }
  dict set record launch $launch
  lappend launched $record
}
set records $launched
set classes {}
foreach record $records {
  dict lappend classes [dict get $record class] $record
}

set out [open $::env(OUT) w]
puts $out [format "setup at the slow corner: WNS %.1f ps, TNS %.1f ps, %d endpoints with slack below %s ps" \
  $wns $tns [llength $records] $slack_max]
puts $out ""
puts $out [format "%-40s %9s %10s %10s" class endpoints "WNS (ps)" "TNS (ps)"]
set rows {}
dict for {class members} $classes {
  set worst inf
  set total 0.0
  foreach record $members {
    set slack [dict get $record slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + min($slack, 0.0)}]
  }
  lappend rows [list $class [llength $members] $worst $total]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst total
  puts $out [format "%-40s %9d %10.1f %10.1f" $class $count $worst $total]
}

puts $out ""
puts $out "worst paths by class: launch and capture clock arrival at the register pins, data path split (ps)"
foreach row [lsort -real -index 2 $rows] {
  set class [lindex $row 0]
  set members [lsort -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} [dict get $classes $class]]
  puts $out "$class"
  foreach record [lrange $members 0 [expr {$worst_count - 1}]] {
    set capture ""
    if {![dict get $record end_is_port]} {
      set capture [clock_arrival [instance_of [get_pins [dict get $record end]]] arrival_min_rise]
    }
    set launch [dict get $record launch]
    set clock [expr {$extracted ? "port" : "ideal"}]
    set launch [expr {$launch ne "" ? [format "%.1f" $launch] : [dict get $record start_is_port] ? "port" : $clock}]
    set capture [expr {$capture ne "" ? [format "%.1f" $capture] : [dict get $record end_is_port] ? "port" : $clock}]
    puts $out [format "  %7.1f  %s -> %s" [dict get $record slack] \
      [dict get $record start] [dict get $record end]]
    puts $out [format "           launch %s, capture %s, cells %.1f, wires %.1f" \
      $launch $capture [dict get $record cell] [dict get $record wire]]
  }
}
close $out
