# Timing of one sign-off mode at both corners, around the ECO

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set stage $::env(STAGE_DIR)
set mode $::env(ECO_MODE)
set label $::env(ECO_LABEL)

# parasitics by corner
# Sign-off writes a flat layout's SPEF with '|' as divider when names hold a slash, so the reader
# takes the divider from each file and goes back to '/' afterwards.
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set report [open $stage/timing_${label}_$mode.txt w]
puts $report [timing_summary]
close $report
write_path_reports $stage ${label}_${mode}_

# Hold endpoints under the margin, worst first, with their slack at each corner. The ECO session
# reads this list for every mode but the main one, whose misses it sees itself.
set margin $::env(ECO_HOLD_MARGIN)
set slacks {}
foreach corner {slow fast} {
  foreach end [sta::find_timing_paths -path_delay min -scenes $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_full_name [$end pin]]
    dict set slacks $pin $corner [format %.1f [expr {[$end slack] * 1e12}]]
  }
}
set handle [open $stage/hold_${label}_$mode.tsv w]
puts $handle "# pin\tslow_ps\tfast_ps"
dict for {pin corners} $slacks {
  set slow [expr {[dict exists $corners slow] ? [dict get $corners slow] : "inf"}]
  set fast [expr {[dict exists $corners fast] ? [dict get $corners fast] : "inf"}]
  puts $handle [format "%s\t%s\t%s" $pin $slow $fast]
}
close $handle
puts "ECO $label $mode: [dict size $slacks] hold endpoints under $margin ps"
