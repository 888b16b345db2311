# Outline from the synthesized netlist, rows and tracks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)

# cell and macro area of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The outline was fixed at RTL freeze: a 1.6:1 die whose core, one margin in from each edge, held the
# frozen netlist's cells and macros at the starting utilization, in whole row pairs and sites.
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

puts "outline: standard cells $cell_count, [format %.1f $cell_area] um2"
puts "outline: macros [format %.1f $macro_area] um2"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um (ratio [format %.3f [expr {$die_width / $die_height}]])"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um, margin $margin um"
puts "outline: starting utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

set outline [open $::env(STAGE_DIR)/outline.txt w]
puts $outline "cells $cell_count"
puts $outline "cell_area_um2 [format %.3f $cell_area]"
puts $outline "macro_area_um2 [format %.3f $macro_area]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "core_um [format %.3f $core_width] [format %.3f $core_height]"
close $outline

write_db $::env(STAGE_DIR)/outline.odb
