# Taps and the power grid
read_db $::env(BUILD)/floorplan/$::env(DESIGN).odb

# Rows are cut a halo away from each macro. Every row segment, however short,
# gets a tap at each end, so rows beside a macro keep a tap within reach.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, M7 straps to reach the mesh, and
# an M8 and M9 mesh whose M9 straps are the block's supply pins.
# With one 16 um bump per rail every 50 um, the old grid (M5 and M6 every 5.4 um,
# M7 every 10.8, M8 and M9 every 20) dropped 5.8% on VDD and 7.1% on VSS, most of
# it in the narrow M5 and M6 straps and the sparse mesh. Halving the M5, M6 and M7
# pitches and closing the mesh to 6 um brought it to 1.1% and 1.3%, and costs about
# a fifth of the M5 tracks, which carry a tenth of the signal wire.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0

# The default via arrays break the deck's cut spacing above M6, so the upper
# connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core's M5 straps run over the SRAMs, whose supplies are M4 rails across
# their whole width: via them down at every crossing.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $sram_masters \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# connectivity of each supply
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
