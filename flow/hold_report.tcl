# Hold paths of a routed database on extracted parasitics, and the endpoint that each hold buffer serves

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set stage $::env(STAGE_DIR)

# parasitics by corner, each file with its own divider
foreach corner {slow fast} {
  set spef $::env(HOLD_SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_hold_paths $stage/hold_paths.tsv

# hold buffers, followed through their chains and any later buffer to the pin that they delay
set block [ord::get_db_block]
set handle [open $stage/hold_buffers.tsv w]
puts $handle "# buffer\tendpoint"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set current $inst
  set endpoint ""
  for {set step 0} {$step < 64 && $endpoint eq ""} {incr step} {
    set output ""
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      set endpoint none
      break
    }
    set next ""
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getName] ne [$current getName]} {
        set next $load
        break
      }
    }
    if {$next eq ""} {
      set endpoint port
    } elseif {[string match hold* [[$next getInst] getName]] || [string match {BUF*} [[[$next getInst] getMaster] getName]]} {
      set current [$next getInst]
    } else {
      set endpoint "[[$next getInst] getName]/[[$next getMTerm] getName]"
    }
  }
  puts $handle "$name\t$endpoint"
}
close $handle
