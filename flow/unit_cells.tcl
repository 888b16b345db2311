# Cell count by unit: the RTL mapped as in flow/synth.tcl, but with the hierarchy kept, so that stat counts
# each module and its instances. The flat netlist of the synth stage stays the count of record; this one
# differs from it by what flattening lets ABC share across units.
yosys -import

set out $::env(STAGE_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -D $define
  }
}
read_slang -D SYNTHESIS {*}$defines --ignore-assertions --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

synth -top $::env(DESIGN) -noabc
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) end] {*}$dont_use
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty {*}$dont_use -D $::env(SYNTH_PERIOD_PS)
opt_clean -purge
tee -o $out/unit_stat.txt stat {*}$liberty -top $::env(DESIGN)
