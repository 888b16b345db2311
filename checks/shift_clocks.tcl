# Every scan flop keeps a clock edge and a timed scan input in the shift mode's constraints.
# Run as: CHECK_DB=<database after the scan swap> openroad -no_init -exit checks/shift_clocks.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL setup: CHECK_DB names no database"
    exit 1
}

# slow LVT and SLVT views and the macros
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT SLVT} {
    lappend libs {*}[glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_2*.lib.gz] \
        $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
# the macros of the four-lane block and of the eight-lane derivative
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libs $kit/$macro.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
# the shift mode of the design in the database, kalyke_ifs or kalyke_ifs8
read_sdc constraints/[[ord::get_db_block] getName]_shift.sdc

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
    puts "FAIL scan flops: none in $::env(CHECK_DB)"
    exit 1
}

# unconstrained endpoints and unclocked register pins, as the timer sees them with this mode's constants
set loose {}
foreach flags {{0 0 0 1 0 0 0} {0 0 0 0 1 0 0}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach pin [lrange $finding 1 end] { dict set loose $pin 1 }
    }
}

set stopped {}
foreach flop $scan_flops {
    set name [get_full_name $flop]
    foreach pin {CLK D SI} {
        if {[dict exists $loose "$name/$pin"]} {
            lappend stopped $name
            break
        }
    }
}

if {[llength $stopped]} {
    puts "FAIL shift clocks: [llength $stopped] of [llength $scan_flops] scan flops have no clock edge or an untimed input, such as [lrange [lsort $stopped] 0 4]"
    exit 1
}
puts "PASS shift clocks: all [llength $scan_flops] scan flops are clocked and their scan inputs timed in shift"
