# Kalyke-IFS sign-off of revision B, the metal-only ECO on the base with spare cells: what both speed grades'
# configurations of the ECO share, included by signoff/kalyke_ifs_eco.toml and signoff/kalyke_ifs_eco_1g25.toml

# The patched RTL and bench, copied to build/eco/src by make with the patches in eco/ applied
design = "build/eco/design.json"

# Unused bits of the port formats in revision B
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]",
         "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]"]
reason = "no readable register sets these read data bits (ID is 0x4B4902xx, the rest are 16 bits wide), and bits 45:36 of a revision B result are zero by its format"

[files]
synth = "build/eco/synth/kalyke_ifs.v"
odb = "build/eco/kalyke_ifs.odb"
gds = "build/eco/kalyke_ifs.gds"

[frozen]
start = "build/final/kalyke_ifs.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "revision B is a metal-only change: the base's cells, fill, pins, outline and clock tree stay as built, and the supply layers M8 and M9 and their vias keep every shape, so the spares in use are reconnected by signal wiring on M1 to M7 alone"

# The ECO's own targets: no cell added, and no more rerouted nets than its plan allows (runs/eco-revision-b.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Bit 46 inverted in the RTL patch: the patched bench must fail
[[fault]]
patch = "tests/faults/eco_bit46_inverted.patch"
build = "make eco-src"
fails = "bench"
