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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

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
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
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
