# Kalyke-IFS synthesis: flat, LVT, scan-ready flops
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

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# RTL, with the build's defines (the lane count and top name of a derivative)
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -D $define
  }
}
read_slang -D SYNTHESIS {*}$defines --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Registers that the RTL marks keep are per-lane copies of one value. Synthesis
# would merge them into one flop that drives every lane, so keep their flops.
synth -top $::env(DESIGN) -run :coarse
yosys proc
select -set kept_flops w:* a:keep %i %ci1 t:\$*dff* %i
setattr -set keep 1 @kept_flops
tee -o $out/kept_flops.txt select -count @kept_flops

# The slice script finds lane registers by their RTL names. A keep on those
# wires makes them, rather than the combinational names that read them, name
# the flops.
setattr -set keep 1 ifs_hfilter_lane/w:*_q ifs_vfilter_lane/w:*_q ifs_ssd_lane/w:*_q
synth -top $::env(DESIGN) -flatten -run coarse:fine

# The adders stay as generic gates for ABC: the kit's full and half adder
# cells made slower multipliers than a delay-driven mapping of plain gates.
synth -top $::env(DESIGN) -run fine: -noabc
opt -purge

# Lane and copy registers keep their RTL names in the netlist.
yosys rename -wire

# flops
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) end] {*}$dont_use
opt

# logic
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$::env(TIE_LO) -hicell {*}$::env(TIE_HI)

# checks and netlist
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
