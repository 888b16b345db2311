# Port buffers and tie cells, ahead of the clock tree

set block [ord::get_db_block]

proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "ports: an instance named $name already exists"
  }
  return $inst
}

proc port_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ports: a net named $name already exists"
  }
  return $net
}

# clock ports, from the SDC
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clock_ports]} {
  error "ports: no clock ports, read the SDC first"
}

# Outputs alone on their nets
# An output that shares its net with another port or a cell pin moves to a net of its own, named after the
# port. A logic output gets a port buffer fed from the old net, and a constant output gets a tie cell of its
# own, so that a shared tie keeps only its cell loads. The scan outputs are buffered even when alone, because
# the chains are ordered again after the tree and the new last flop of a chain also drives logic.
lassign $::env(TIE_LO) tie_lo tie_lo_pin
lassign $::env(TIE_HI) tie_hi tie_hi_pin
set tie_pins [dict create $tie_lo $tie_lo_pin $tie_hi $tie_hi_pin]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffered_outputs {}
set tied_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name [$bterm getName]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    error "ports: output $name is not connected"
  }
  set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "ports: output $name has [llength $drivers] drivers on net [$old getName]"
  }
  set driver [lindex $drivers 0]
  set driver_master [[[$driver getInst] getMaster] getName]
  set alone [expr {[llength [$old getBTerms]] == 1 && [llength [$old getITerms]] == 1}]
  set scan [string match scan_out* $name]
  if {$alone && !$scan} {
    continue
  }

  # A scan output whose own buffer sits inside the block gets that buffer moved to its pin.
  if {$alone && [string match BUF* $driver_master]} {
    set inst [$driver getInst]
    $inst swapMaster $port_buffer
    place_at_pin $inst $bterm
    lappend buffered_outputs $name
    continue
  }

  set label [string map {[ _ ] {}} $name]
  if {[$old getName] eq $name} {
    $old rename ${label}_shared
  }
  set net [port_net $name]
  $bterm connect $net
  if {[dict exists $tie_pins $driver_master]} {
    set inst [port_cell [[$driver getInst] getMaster] port_tie_$label]
    [$inst findITerm [dict get $tie_pins $driver_master]] connect $net
    lappend tied_outputs $name
  } elseif {[string match TIE* $driver_master]} {
    error "ports: output $name is tied by $driver_master, which is neither TIE_LO nor TIE_HI"
  } else {
    set inst [port_cell $port_buffer port_buffer_$label]
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $net
    lappend buffered_outputs $name
  }
  place_at_pin $inst $bterm
}
puts "Outputs buffered: [llength $buffered_outputs] ([join $buffered_outputs])"
puts "Outputs tied alone: [llength $tied_outputs] ([join $tied_outputs])"

# Inputs
# A switching input that reaches a gate or a flop directly gets a port buffer. The scan enable got a buffer
# tree at placement, whose top branches spread across the core, so it gets one branch buffer at its pin as the
# root of that tree instead, unless a single buffer already drives the tree.
set tree_buffer [[ord::get_db] findMaster $::env(TREE_BRANCH_BUFFER)]
set buffered_inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[$net getName] in $::env(TREE_NETS)} {
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set master $tree_buffer
  } else {
    set bare 0
    foreach iterm $loads {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set master $port_buffer
  }

  set label [string map {[ _ ] {}} $name]
  set inner [port_net ${label}_buffered]
  $inner setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [port_cell $master port_buffer_$label]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  place_at_pin $inst $bterm
  lappend buffered_inputs $name
}
puts "Inputs buffered: [llength $buffered_inputs]"

# supplies of the new cells
global_connect
