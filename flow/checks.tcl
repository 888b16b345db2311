# CI checks on the globally placed database: constraints, macros and supplies
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)

set failures {}

# every endpoint constrained, every register clocked
set report $::env(STAGE_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set lines [split [string trim [exec cat $report]] "\n"]
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "check_setup: [llength $lines] lines in $report, first: [lindex $lines 0]"
}

# macros: inside the core, R0 or MY, on the site grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set planned [dict get {kalyke_ifs 9 kalyke_ifs8 18} [$block getName]]
if {[llength $macros] != $planned} {
  lappend failures "macros: expected $planned, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Standard cells are not legal before detailed placement, so only cells that
# are already fixed (taps and slices) are checked against the macros.
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax] && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      incr overlaps
      if {$overlaps <= 10} {
        lappend failures "fixed cell [$inst getName] overlaps macro [$macro getName]"
      }
    }
  }
}
if {$overlaps > 10} {
  lappend failures "[expr {$overlaps - 10}] more fixed cells overlap macros"
}

# every supply pin on its net, and each net connected through the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more unconnected supply pins"
}
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "checks: constraints, macros and supplies clean"
