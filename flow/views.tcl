# Liberty timing view of the routed block at one corner, alone in its session
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(STAGE_DIR)/$::env(DESIGN)_views.sdc
read_spef $::env(BUILD)/final/$::env(DESIGN).spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(STAGE_DIR)/$::env(DESIGN)_$corner.lib
