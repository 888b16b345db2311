# ECO on the routed database: port isolation, hold and setup repair, incremental routing, fill

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE_DIR)
set design $::env(DESIGN)
set start [clock seconds]

# parasitics by corner, with each file's own divider
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# main mode
# One session holds one mode, because a reference-pin input delay cannot be replaced. The main mode is
# repaired here, and the other modes' hold misses come in as endpoint lists from their own sessions.
set modes $::env(ECO_MODES)
lassign [split [lindex $modes 0] =] main_mode main_sdc
set ::clock_tree_built 1
read_sdc $main_sdc

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set before [timing_summary]
puts "ECO before, $main_mode:\n$before"

# hold endpoints that only the other modes see
set mends {}
foreach entry [lrange $modes 1 end] {
  set mode [lindex [split $entry =] 0]
  set handle [open $stage/hold_before_$mode.tsv]
  foreach line [split [read -nonewline $handle] "\n"] {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] name slow fast
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set worst [expr {min($slow, $fast)}]
    if {[dict exists $mends $name] && [dict get $mends $name] <= $worst} {
      continue
    }
    dict set mends $name $worst
  }
  close $handle
}

# endpoints that the main mode already sees are left to repair_timing
set main_hold {}
dict for {name worst} $mends {
  set main [get_property [get_pins $name] slack_min]
  if {$main < $hold_margin} {
    dict unset mends $name
    lappend main_hold $name
  }
}
puts "ECO other modes: [dict size $mends] hold endpoints to mend, [llength $main_hold] left to the main mode"

set setup_wns [expr {min([worst_slack -corner slow -max], [worst_slack -corner fast -max])}]
set hold_wns [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
set repair_setup [expr {$setup_wns < $setup_margin}]
set repair_hold [expr {$hold_wns < $hold_margin}]

# Output ports that share their net with another port or another load, or hang on a shared tie cell
set shared_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "output [$bterm getName] has [llength $drivers] drivers"
  }
  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1} {
    lappend shared_outputs $bterm
  }
}
set input_ports {}
foreach name $::env(ECO_INPUT_BUFFERS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "ECO_INPUT_BUFFERS: no input port $name"
  }
  lappend input_ports $bterm
}
puts "ECO ports: [llength $shared_outputs] outputs to isolate, [llength $input_ports] inputs to buffer"

# Clock nets as the timer and the database know them, before any edit
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

if {![llength $shared_outputs] && ![llength $input_ports] && !$repair_setup && !$repair_hold && [dict size $mends] == 0} {
  # Nothing to fix: the routed database passes through unchanged, fill included.
  puts [format "ECO: setup %.1f ps and hold %.1f ps meet their margins, no endpoint to mend; database unchanged" \
    $setup_wns $hold_wns]
  set cells_added 0
  set cells_resized 0
  set touched {}
  set route_seconds 0
} else {
  # cells and their masters before the edits
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
  }
  global_route -start_incremental

  # port isolation
  # Each shared output port moves to a net of its own, named after the port, driven by a new buffer on the old
  # net or, for a constant, by a tie cell of its own. An input in ECO_INPUT_BUFFERS keeps its pin on a net of its
  # own that feeds one buffer, which takes over the old loads. New cells start at their pin and are legalised
  # below with every other cell locked.
  set core [$block getCoreArea]
  proc place_at_pin {inst bterm core} {
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set input_buffer [[ord::get_db] findMaster $::env(ECO_INPUT_BUFFER)]
  set port_nets {}
  foreach bterm $shared_outputs {
    set name [$bterm getName]
    set label [string map {[ _ ] {}} $name]
    set old [$bterm getNet]
    if {[$old getName] eq $name} {
      $old rename ${label}_shared
    }
    dict set port_nets [$old getName] $old
    set driver [lindex [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set driver_master [[$driver getInst] getMaster]
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    if {[string match TIE* [$driver_master getName]]} {
      set inst [odb::dbInst_create $block $driver_master eco_tie_$label]
      [$inst findITerm [[$driver getMTerm] getName]] connect $net
    } else {
      set inst [odb::dbInst_create $block $port_buffer eco_port_$label]
      [$inst findITerm A] connect $old
      [$inst findITerm Y] connect $net
    }
    place_at_pin $inst $bterm $core
    puts "ECO port $name: [$inst getName] ([[$inst getMaster] getName]) on net $name, was [$old getName]"
  }
  foreach bterm $input_ports {
    set name [$bterm getName]
    set label [string map {[ _ ] {}} $name]
    set old [$bterm getNet]
    dict set port_nets $name $old
    $old rename ${label}_buffered
    set net [odb::dbNet_create $block $name]
    $net setSigType [$old getSigType]
    $bterm connect $net
    set inst [odb::dbInst_create $block $input_buffer eco_port_$label]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $old
    place_at_pin $inst $bterm $core
    puts "ECO port $name: [$inst getName] ([[$inst getMaster] getName]) drives [$old getName]"
  }

  # repair on the extracted parasitics
  # Pin swaps and buffer removal stay off: every change is then a new or resized cell, and only their
  # nets need new wires.
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # other modes' hold misses
  # Each endpoint gets a chain of delay cells ahead of its pin, enough for the worst corner's miss at
  # the cell's fast-corner delay.
  set delay_cell $::env(ECO_DELAY_CELL)
  set delay_step $::env(ECO_DELAY_PS)
  set mend_count 0
  dict for {name worst} $mends {
    set count [expr {int(ceil(($hold_margin - $worst) / double($delay_step)))}]
    if {$count <= 0} {
      continue
    }
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      incr mend_count
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$mend_count -net_name eco_hold_net_$mend_count
    }
    puts [format "ECO mend %s: %.1f ps, %d x %s" $name $worst $count $delay_cell]
  }

  # new and resized cells
  set changed {}
  set cells_added 0
  set cells_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr cells_added
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr cells_resized
      lappend changed $inst
    }
  }
  puts "ECO edits: $cells_added cells added, $cells_resized resized"

  # Only new and resized cells may move: every other cell is LOCKED for the legaliser and gets its own
  # status back afterwards, so the slice registers stay FIRM.
  set status {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose

  # Nets on a changed cell lose their wires, so that the router builds them from new guides. Every other net
  # keeps its wires: the router's first three iterations route only nets without wires, and later ones
  # reroute old nets only where a marker remains.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $port_nets {
    dict set touched [$net getName] $net
  }

  # The ECO never reroutes a clock net: a clock net among those that would lose their wires stops it here.
  set clocks_touched {}
  dict for {name net} $touched {
    if {[dict exists $clock_nets $name] || [$net getSigType] eq "CLOCK"} {
      lappend clocks_touched $name
    }
  }
  foreach bterm $input_ports {
    if {[dict exists $clock_nets [$bterm getName]]} {
      lappend clocks_touched [$bterm getName]
    }
  }
  if {[llength $clocks_touched]} {
    error "ECO: clock nets would be rerouted: [lsort -unique $clocks_touched]"
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $stage/congestion_eco.rpt

  # detailed routing
  # A pin that the router finds no access point for (DRT-1231) stops it, on nets the ECO did not touch.
  # Those nets lose their wires too and the router runs again, at most twice more. Pins named in
  # ECO_REROUTE_PINS, from an earlier stop, lose their nets' wires before the first round.
  proc pin_net {block name} {
    # Names from Yosys keep their escaped brackets in the database.
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      set iterm [$block findITerm $candidate]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  set reroute_pins [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}]
  foreach name [regexp -all -inline {\S+} $reroute_pins] {
    set net [pin_net $block $name]
    if {$net eq "NULL"} {
      error "ECO_REROUTE_PINS: no pin $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }

  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  puts "ECO: [dict size $touched] nets lose their wires, $kept keep theirs"

  # The clock roots' non-default rules are held to the default spacing while the router runs.
  # The tree stage gives every clock root double spacing, and the router tapers those wires to the default rule
  # at the pins. Read back from the database, the tapered vias are checked against the double spacing, which
  # leaves markers at the clock pins that no iteration clears.
  set spacings {}
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        dict set spacings $layer_rule [$layer_rule getSpacing]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }

  # Wires of the nets with a non-default rule, kept aside
  # The router writes every net back, and with the rules relaxed it drops their TAPER marks. Each such net that
  # the ECO does not reroute gets its own wire back after routing, once its shapes are shown unchanged.
  set saved {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set saved [string map {\\ {}} [$net getName]] [list $net $copy]
    }
  }

  set route_start [clock seconds]
  set_thread_count $::env(ROUTE_THREADS)
  for {set round 1} {1} {incr round} {
    utl::teeFileBegin $stage/route_round_$round.log
    set failed [catch {
      detailed_route -output_drc $stage/route_drc.rpt -output_maze $stage/maze.log -drc_report_iter_step 10 -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $stage/route_round_$round.log]
    set stuck [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$round >= 3 || ![llength $stuck]} {
      error $message
    }
    foreach {line name} $stuck {
      set net [pin_net $block $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "DRT-1231 on $name, which has no signal net to reroute"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
      puts "ECO route round $round stopped on $name: net [$net getName] loses its wires"
    }
  }
  set_thread_count $::env(FLOW_THREADS)
  set route_seconds [expr {[clock seconds] - $route_start}]
  dict for {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
  }

  # every touched net must have wires again
  set unrouted {}
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "ECO: [llength $unrouted] touched nets have no wires after routing: [lrange $unrouted 0 9]"
  }

  # every net whose wires differ from the start, in shapes or only in marks
  write_def $stage/routed.def
  exec python3 $::env(FLOW_DIR)/net_diff.py --start $::env(ECO_START_DEF) --routed $stage/routed.def \
    --output $stage/net_diff.tsv
  file delete $stage/routed.def
  set touched_names {}
  dict for {name net} $touched {
    dict set touched_names [string map {\\ {}} $name] 1
  }
  set clocks_moved {}
  set marks_only {}
  set handle [open $stage/net_diff.tsv]
  foreach line [split [read -nonewline $handle] "\n"] {
    lassign [split $line "\t"] kind name
    if {$kind eq "marks"} {
      dict set marks_only $name 1
    } elseif {$kind eq "shapes" && ![dict exists $touched_names $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {[dict exists $clock_nets $name] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        lappend clocks_moved $name
      } elseif {$net ne "NULL"} {
        dict set touched [$net getName] $net
        puts "ECO: the router moved the wires of $name too"
      } else {
        error "ECO: net $name of the routed DEF is not in the database"
      }
    }
  }
  close $handle
  if {[llength $clocks_moved]} {
    error "ECO: the router changed the wires of clock nets: [lrange $clocks_moved 0 9]"
  }
  set restored 0
  dict for {name entry} $saved {
    lassign $entry net copy
    if {[dict exists $marks_only $name]} {
      odb::dbWire_destroy [$net getWire]
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
    }
  }
  puts "ECO: $restored nets with a non-default rule get their own wires back, [dict size $marks_only] differed only in marks"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

set handle [open $stage/route_drc.rpt a+]
seek $handle 0
set violations [regexp -all {violation type} [read $handle]]
close $handle

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage/$design.v

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $stage/$design.spef

set summary [open $stage/eco_summary.txt w]
puts $summary "mode $main_mode"
puts $summary [join [lmap line [split $before "\n"] {string cat "before_" $line}] "\n"]
puts $summary "outputs_isolated [llength $shared_outputs]"
puts $summary "inputs_buffered [llength $input_ports]"
puts $summary "cells_added $cells_added"
puts $summary "cells_resized $cells_resized"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "route_violations $violations"
puts $summary "route_seconds $route_seconds"
puts $summary "eco_seconds [expr {[clock seconds] - $start}]"
close $summary
set handle [open $stage/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# layout picture, signal wiring over the cells, without the supply mesh
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage/$design.png
