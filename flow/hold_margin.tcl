# Hold margin by path class, on top of repair_timing's own margin
#
# repair_timing takes one hold margin for the whole block, but the slack that a path loses between the
# global-route estimate and extraction depends on its class (runs/hold-classes.rst). Each endpoint of a class
# with an extra margin gets that much more hold uncertainty on its capture clock pin for the repair, and loses
# it again afterwards, so that reports and later stages see the SDC's own uncertainty.

source $::env(FLOW_DIR)/backend_report.tcl

proc hold_path_class {endpoint startpoint launch_net capture_net} {
  if {$launch_net eq "port"} {
    if {$startpoint in {scan_en test_mode}} {
      return test_control
    }
    if {[string match scan_in* $startpoint]} {
      return scan_port
    }
    return port
  }
  if {[string match */SI $endpoint]} {
    if {$launch_net eq $capture_net} {
      return scan_leaf
    }
    return scan_cross
  }
  set instance [get_cells -quiet [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
  if {$instance ne "" && [string match fake* [get_property $instance ref_name]]} {
    return sram
  }
  return functional
}

proc capture_clock_pin {endpoint} {
  set instance [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  foreach name {CLK clk} {
    set pin [get_pins -quiet $instance/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# extras: class and picoseconds pairs; uncertainty: the SDC's hold uncertainty, which a pin's own replaces
proc set_hold_margins {extras uncertainty} {
  set pins {}
  set counts {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set startpoint [get_property $path_end startpoint]
      if {[get_property [get_property $path_end endpoint] is_port]} {
        continue
      }
      set kind [hold_path_class $endpoint [get_full_name $startpoint] [clock_net_of $startpoint] \
        [clock_net_of [get_property $path_end endpoint]]]
      if {![dict exists $extras $kind] || [dict get $extras $kind] <= 0} {
        continue
      }
      set clock_pin [capture_clock_pin $endpoint]
      if {$clock_pin eq ""} {
        continue
      }
      set name [get_full_name $clock_pin]
      set extra [dict get $extras $kind]
      if {[dict exists $pins $name] && [lindex [dict get $pins $name] 0] >= $extra} {
        continue
      }
      if {![dict exists $pins $name]} {
        dict incr counts $kind
      }
      dict set pins $name [list $extra $endpoint]
    }
  }

  # one pin checked: its own uncertainty must move its endpoint's slack by exactly the extra
  set checked 0
  dict for {name entry} $pins {
    lassign $entry extra endpoint
    set clock_pin [get_pins $name]
    if {!$checked} {
      set before [get_property [get_pins $endpoint] slack_min]
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pin
    if {!$checked} {
      set after [get_property [get_pins $endpoint] slack_min]
      if {abs(($before - $after) - $extra) > 0.01} {
        error "hold margin on $name moved its slack by [expr {$before - $after}] ps, not $extra: check the SDC's hold uncertainty ($uncertainty ps)"
      }
      set checked 1
    }
  }
  puts "hold margins: [dict size $pins] capture pins, by class: $counts"
  return [dict keys $pins]
}

proc clear_hold_margins {pins} {
  if {[llength $pins]} {
    unset_clock_uncertainty -hold [get_pins $pins]
  }
}

# Setup repair, then hold repair with the margins by class and the kit's hold cells, which the platform bars from
# every other use. The clock-tree and global-route stages both repair this way. The class margins stay on the
# capture pins for the hold cells' sizing (flow/hold_trim.tcl), which runs once the repaired block is legalised
# and its parasitics estimated again: within repair_timing the new cells' wires are not estimated yet, and in
# the first trial the sizing read at least +16.6 ps of setup through every hold cell, while a port input with
# two of them read -15.8 ps after legalisation and a new estimate.
# It returns the pins that carry a class margin, for finish_hold_repair.
source $::env(FLOW_DIR)/hold_trim.tcl

proc repair_setup_and_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  set margin_pins [set_hold_margins $::env(HOLD_EXTRA) $::env(HOLD_UNCERTAINTY)]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  return $margin_pins
}

# After legalisation and a new estimate: the hold cells sized down where setup is short, then the margins off
proc finish_hold_repair {margin_pins} {
  trim_hold_cells $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)
  clear_hold_margins $margin_pins
}
