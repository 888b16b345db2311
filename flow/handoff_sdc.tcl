# Hand-off SDC of one mode: the committed constraints as the routed block reads them, written out flat

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set top_sdc [file normalize constraints/$::env(DESIGN)_$mode.sdc]

# routed block at three corners
suppress_message STA 1140
define_corners SS TT FF
foreach {corner libs} [list SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1

# The mode's SDC is sourced with every SDC command and object query wrapped, so that each constraint is recorded
# with its values and its objects as the queries that found them. The record is then written in the order and
# under the comments of the committed files, so helpers and loops leave no trace: a port delay names its
# reference pin, and a loop over ports becomes a line for each port.
namespace eval handoff {
  variable queries {}
  variable calls {}
  variable sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
    set_input_transition set_load set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_max_transition set_max_capacitance
    set_max_fanout set_units
  }
  variable query_commands {
    get_ports get_pins get_cells get_nets get_lib_cells get_clocks all_inputs all_outputs all_clocks
    all_registers
  }

  # One argument as SDC text: a query as it was typed, other objects by name, anything else quoted.
  proc word {value} {
    variable queries
    if {[dict exists $queries $value]} {
      return [dict get $queries $value]
    }
    if {[llength $value] && [lsearch -not -regexp $value {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
      return [objects $value]
    }
    return [list $value]
  }

  proc words {values} {
    return [join [lmap value $values {word [regsub -all {\s+} [string trim $value] " "]}]]
  }

  proc objects {values} {
    set kind [lindex [split [lindex $values 0] _] end]
    set names [lsort -unique [lmap object $values {
      switch $kind {
        Clock { sta::get_name $object }
        LibertyCell { string cat [[$object liberty_library] name] / [$object name] }
        default { sta::get_full_name $object }
      }
    }]]
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
      LibertyCell get_lib_cells} $kind]
    return "\[$query [list [join $names]]\]"
  }

  # The committed files that a command was called from, outermost first, each with the line of the command
  # that it was part of there (a loop's first line, for a command in its body).
  proc origin {} {
    set found {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source" || ![string match *.sdc [dict get $frame file]]} {
        continue
      }
      set file [file normalize [dict get $frame file]]
      if {[lindex $found end 0] ne $file} {
        lappend found [list $file [dict get $frame line]]
      }
    }
    return $found
  }

  proc remember {result command values} {
    variable queries
    if {$result ne ""} {
      dict set queries $result "\[[string trim "$command [words $values]"]\]"
    }
  }

  proc record {command values} {
    variable calls
    lappend calls [list [origin] [string trim "$command [words $values]"]]
  }
}

# Wrapped commands. OpenSTA reads the commands of the calling frames as lists, so each body line must be one.
foreach command $handoff::query_commands {
  rename $command handoff::real_$command
  proc $command {args} [string map [list @ $command] {
    set result [uplevel 1 [linsert $args 0 handoff::real_@]]
    handoff::remember $result @ $args
    return $result
  }]
}
foreach command $handoff::sdc_commands {
  rename $command handoff::real_$command
  proc $command {args} [string map [list @ $command] {
    handoff::record @ $args
    uplevel 1 [linsert $args 0 handoff::real_@]
  }]
}

source $top_sdc

# Write one committed file: its comments, and in place of each command the constraints that it made. A
# command that sources another committed file is replaced by that file.
proc handoff::write {out path depth} {
  variable calls
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set text ""
  set blank 0
  for {set number 2} {$number <= [llength $lines]} {incr number} {
    set line [lindex $lines $number-1]
    if {$text eq ""} {
      if {[string trim $line] eq ""} {
        set blank 1
        continue
      }
      if {[string match "#*" [string trim $line]]} {
        if {$blank} {
          puts $out ""
        }
        set blank 0
        puts $out $line
        continue
      }
      set first $number
    }
    append text $line "\n"
    if {![info complete $text]} {
      continue
    }
    if {[regexp {^\s*(set_\w+|create_\w+|group_path|remove_\w+)\M} $text -> word] && $word ni $handoff::sdc_commands} {
      error "$path line $first: $word is not recorded, so it would be left out of the hand-off SDC"
    }
    set nested ""
    foreach call $calls {
      lassign $call origin command
      lassign [lindex $origin $depth] file line
      if {$file ne $path || $line < $first || $line > $number} {
        continue
      }
      if {[llength $origin] > $depth + 1} {
        set nested [lindex $origin $depth+1 0]
        continue
      }
      if {$blank} {
        puts $out ""
        set blank 0
      }
      puts $out $command
    }
    if {$nested ne ""} {
      handoff::write $out $nested [expr {$depth + 1}]
    }
    set text ""
  }
}

# sources of the mode, outermost first
set sources {}
foreach call $handoff::calls {
  foreach place [lindex $call 0] {
    if {[lindex $place 0] ni $sources} {
      lappend sources [lindex $place 0]
    }
  }
}
set root [file normalize .]
set sources [lmap path $sources {string range $path [string length $root/] end}]

# reference pins of the port delays
set references {}
foreach call $handoff::calls {
  if {[regexp -- {-reference_pin (\[get_pins \{[^\}]+\}\])} [lindex $call 1] -> pin]} {
    dict set references $pin 1
  }
}

set out [open $output w]
set grade [expr {[string match 1g25_* $mode] ? "1.25 GHz" : "1.125 GHz"}]
set mode_name [dict get {func functional shift {scan shift}} [regsub {^1g25_} $mode ""]]
puts $out "# Kalyke-IFS $mode_name mode at the $grade grade, constraints of the routed block as handed off (ps, fF)"
puts $out "# Generated by flow/handoff_sdc.tcl from [join $sources { and }] on the routed database; do not edit."
puts $out "#"
puts $out "# Port budgets count from the mean clock arrival at the block's registers, which the routed block puts at:"
foreach clock [lmap clock [handoff::real_all_clocks] {sta::get_name $clock}] {
  set means [lmap corner {SS TT FF} {format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]}]
  puts $out "#   $clock: [join $means {, }]"
}
puts $out "# Each port delay is written against the clock pin of the register nearest that mean at all three"
puts $out "# corners (-reference_pin), so that one file holds at SS, TT and FF with the clocks propagated:"
foreach pin [dict keys $references] {
  puts $out "#   $pin"
}
puts $out ""
puts $out "# Units of the kit's cell Liberty; a session whose first library has others warns here."
puts $out "set_units -time ps -capacitance fF"
handoff::write $out $top_sdc 0
close $out
puts "handoff_sdc: $mode mode, [llength $handoff::calls] constraints from [join $sources { and }] to $output"
