# Kalyke-IFS sign-off of the base with spare cells, revision A: what both speed grades' configurations of the base
# share, included by signoff/kalyke_ifs.toml (1.125 GHz) and signoff/kalyke_ifs_1g25.toml (1.25 GHz)

design = "design.json"

# Unused bits of the port formats in revision A
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]",
         "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]"]
reason = "no readable register sets these read data bits (ID is 0x4B4901xx, the rest are 16 bits wide), and bits 46:36 of a revision A result are zero by its format"

[files]
synth = "build/synth/kalyke_ifs.v"
odb = "build/final/kalyke_ifs.odb"
gds = "build/final/kalyke_ifs.gds"
