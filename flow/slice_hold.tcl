# Slice registers keep their scripted sites: FIRM keeps the legaliser from moving them.
set handle [open $::env(SLICE_SITES)]
set slice_count 0
foreach line [lrange [split [read -nonewline $handle] "\n"] 2 end] {
  set name [lindex [split $line ","] 0]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "slice register $name is not in the database"
  }
  $inst setPlacementStatus FIRM
  incr slice_count
}
close $handle
puts "Slice registers held at their sites: $slice_count"
