# Liberty timing view of the routed block at one corner and speed grade, alone in its session
set corner $::env(VIEW_CORNER)
set grade $::env(VIEW_GRADE)
set prefix [dict get {1g125 "" 1g25 1g25_} $grade]
set period [dict get {1g125 889 1g25 800} $grade]
set libs [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_DIR)/$::env(DESIGN)_${prefix}views.sdc
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$prefix$corner -cell_name $::env(DESIGN) \
  $::env(STAGE_DIR)/$::env(DESIGN)_$prefix$corner.lib

# what the model leaves out, as a comment at its head
set conditions [dict get {slow "SS, 0.63 V, 100 C" typical "TT, 0.7 V, 25 C" fast "FF, 0.77 V, 0 C"} $corner]
set model_file $::env(STAGE_DIR)/$::env(DESIGN)_$prefix$corner.lib
set grade_name [dict get {1g125 "1.125 GHz" 1g25 "1.25 GHz"} $grade]
set handle [open $model_file]
set model [read $handle]
close $handle
set handle [open $model_file w]
puts $handle [string map [list @corner $corner @conditions $conditions @grade $grade_name @period $period] {/*
 * Kalyke-IFS, @grade grade, @corner corner (@conditions): timing model of the routed block in the functional mode,
 * written by flow/views.tcl with OpenSTA's write_timing_model from the block's extraction and constraints.
 *
 * Left out of this model:
 * - Scan shift. scan_en and test_mode are held at 0, so the scan ports have functional arcs only. Shift is
 *   timed on the netlist with the shift mode's SDC.
 * - Corners of the SRAM macros. Their Liberty is one typical view, so every arc through an SRAM is an estimate.
 * - On-chip variation and clock uncertainty. The arcs are nominal, without the block's 5% derates and its
 *   27 ps setup and 8 ps hold uncertainty, and they count from an ideal edge at each input pin.
 * - The block's own share of each output net. An output's table is indexed by the whole net's capacitance, so
 *   the wire and any other pins of that net inside the block must be added to the load at the top.
 * - Early clock-to-output. Each output has one table, the late one, which hold at the top also reads.
 * - The @period ps bounds on rst_n and presetn, which appear as setup arcs against clk and pclk.
 */}]
puts -nonewline $handle $model
close $handle
