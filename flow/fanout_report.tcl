# Buffers behind each test-control port, by master and depth

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

foreach port_name {scan_en test_mode} {
  set net [[$block findBTerm $port_name] getNet]
  set masters {}
  set depth 0
  set sinks 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach current $level {
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match hold* [$inst getName]]} {
          dict incr masters $master
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  set total 0
  dict for {master count} $masters {
    incr total $count
  }
  puts "$port_name: $total buffers in $depth levels, $sinks sinks"
  dict for {master count} [lsort -stride 2 -index 0 $masters] {
    puts "  $master $count"
  }
}
