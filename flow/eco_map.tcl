# The patch logic mapped onto the spare kinds only
yosys -import

set liberty {}
foreach lib $::env(ECO_LIBS) {
  lappend liberty -liberty $lib
}
set dont_use {}
foreach cell [split [string trim [read [open $::env(ECO_DONT_USE)]]] "\n"] {
  lappend dont_use -dont_use $cell
}

read_verilog $::env(ECO_LOGIC)
hierarchy -check -top eco_patch
synth -top eco_patch -flatten -noabc
# The default script ends in &nf, which stops on a library cut down to a few cells; the classic mapper does not.
abc {*}$liberty {*}$dont_use -script "+strash;dch,-f;map,-a;topo"
opt_clean -purge
tee -o $::env(ECO_STAGE)/patch_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr $::env(ECO_MAPPED)
