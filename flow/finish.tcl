# Fill, connect supplies, write the final database, netlist and parasitics, and report the routed figures

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE_DIR)
set design $::env(DESIGN)

# Filler cells fill every gap in the rows; the taps stay where they are. The SLVT cells need SLVT fillers
# beside them, since the filler must match its neighbour's implant.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Each port's net carries the port's name
# The tree stage's port buffer moves an output port onto a net of its own, and the net left behind keeps the
# port's name, which a netlist would read as a second driver on the port. The two names are swapped here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set namesake [$block findNet [$bterm getName]]
  if {$namesake eq "NULL"} {
    continue
  }
  set inner_name [$net getName]
  $namesake rename ${inner_name}_inner
  $net rename [$bterm getName]
  $namesake rename $inner_name
}

# A net named like an instance can't be read back as a netlist, since wires and cells share one namespace.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    error "net [$net getName] has the name of an instance"
  }
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $stage/$design.odb
write_def $stage/$design.def
# The netlist leaves out the cells that have no logic: fillers and taps.
write_verilog -remove_cells {FILLER* TAPCELL*} $stage/$design.v

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $stage/$design.spef

# timing at both corners on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $stage/$design.spef
read_spef -corner fast $stage/$design.spef

source $::env(FLOW_DIR)/backend_report.tcl
write_path_reports $stage ""
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
report_clock_skew > $stage/clock_skew.rpt
report_clock_skew -hold >> $stage/clock_skew.rpt
set summary [open $stage/summary.txt w]
puts $summary [timing_summary]
puts $summary [report_clock_arrivals]

# wire length by layer, from the router's wires
utl::redirectStringBegin
report_wire_length -summary -detailed_route
set wire_report [utl::redirectStringEnd]
set wire_length 0.0
foreach {match length} [regexp -all -inline {M\d\s+([\d.]+)um} $wire_report] {
  set wire_length [expr {$wire_length + $length}]
}
puts $summary [format "wire_length_um %.0f" $wire_length]

# cells, area and the SLVT share, fill and taps aside
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# slice registers against their assigned sites
set handle [open $::env(SLICE_SITES)]
set worst 0.0
set worst_name ""
foreach line [lrange [split [read -nonewline $handle] "\n"] 2 end] {
  lassign [split $line ","] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice register $name is not in the routed database"
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] / double($dbu) - $x, [$box yMin] / double($dbu) - $y)}]
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
}
close $handle
puts $summary [format "slice_displacement_max_um %.3f (%s)" $worst $worst_name]
close $summary

# layout picture, signal wiring over the cells, without the supply mesh
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage/$design.png
