# Views at both corners, then the database in STAGE_INPUT, then the wire model.
# Liberty comes first so that its cells map to the database's masters, and the
# wire model needs the database's layers.
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The macros have one view, which serves both corners. Its second read only
# warns that the library exists, and the fast corner still finds its arcs.
suppress_message STA 1140
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)

# The kit's wire model, with clock nets on M5: its default clock wire is 51 ohm/um
# against 19 on M5, which would overstate the tree's insertion delay.
source $::env(TECH_RC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_dont_use $::env(DONT_USE)
