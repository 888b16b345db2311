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

# The die is a 1.6:1 rectangle whose core, one margin in from each edge, holds
# cells and macros at the starting utilization. The core height is rounded to
# pairs of rows so that the rails pair up, and the width to whole sites.
set utilization $::env(CORE_UTILIZATION)
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

set row_pair 0.54
set site_width 0.054
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($ratio * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

puts "outline: standard cells $cell_count, [format %.1f $cell_area] um2"
puts "outline: macros [format %.1f $macro_area] um2"
puts "outline: core target ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $core_target] um2"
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
