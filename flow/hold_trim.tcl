# Hold cells sized down on setup-critical paths, after hold repair
#
# repair_timing -hold inserts one kind of delay cell, the kit's HB4xp67, until a path's hold slack reaches its
# margin, so a path that needs a little more than one cell's delay at FF gets a second whole cell. At SS each
# HB4xp67 takes 80 to 90 ps, about three times its delay at FF; on the base with spare cells a port input took
# two of them and missed setup at 800 ps by 11.2 ps after routing. Here each hold cell through which a path has
# less setup slack than the limit is given the smallest hold cell (HB1xp67 to HB3xp67) that keeps the hold
# slack through it at the repair's margin or more, at both corners, with the class margins still applied. No
# cell is added or removed, and a swap that would lower the setup slack through the cell is undone. The kinds are
# one site row high and narrower the smaller they are (0.378 um for HB4xp67 down to 0.216 um), so a smaller cell
# stays legal on its site.

proc hold_trim_masters {} {
  set masters {}
  foreach name $::env(HOLD_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "hold trim: no master $name"
    }
    lappend masters $master
  }
  return $masters
}

proc hold_trim_slacks {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# margin: the repair's hold margin; setup_limit: cells on paths with less setup slack than this are sized
proc trim_hold_cells {margin setup_limit} {
  set block [ord::get_db_block]
  # HOLD_CELLS lists the kinds from the smallest delay to the largest
  set masters [hold_trim_masters]
  set names {}
  foreach master $masters {
    lappend names [$master getName]
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set kind [lsearch -exact $names [[$inst getMaster] getName]]
    if {$kind <= 0 || [$inst isDoNotTouch]} {
      continue
    }
    lassign [hold_trim_slacks $inst] hold setup
    if {$setup eq "" || $hold eq "" || $setup >= $setup_limit} {
      continue
    }
    lappend candidates [list $setup $inst $kind]
  }
  # the worst setup paths first
  set sized 0
  set gained 0.0
  foreach entry [lsort -real -index 0 $candidates] {
    lassign $entry before_setup inst kind
    lassign [hold_trim_slacks $inst] hold setup
    if {$setup >= $setup_limit} {
      continue
    }
    set original [$inst getMaster]
    set best ""
    for {set smaller 0} {$smaller < $kind} {incr smaller} {
      $inst swapMaster [lindex $masters $smaller]
      lassign [hold_trim_slacks $inst] new_hold new_setup
      if {$new_hold >= $margin && $new_setup > $setup} {
        set best [lindex $masters $smaller]
        break
      }
    }
    if {$best eq ""} {
      $inst swapMaster $original
      if {$setup < 0} {
        puts [format "hold trim: %s %s kept, setup %+.1f ps, hold %+.1f ps" [$inst getName] [$original getName] \
          $setup $hold]
      }
      continue
    }
    incr sized
    set gained [expr {$gained + $new_setup - $setup}]
    puts [format "hold trim: %s %s -> %s, setup %+.1f -> %+.1f ps, hold %+.1f -> %+.1f ps" [$inst getName] \
      [$original getName] [$best getName] $setup $new_setup $hold $new_hold]
  }
  puts [format "hold trim: %d of %d hold cells below %.0f ps of setup slack sized down, %.1f ps of setup gained in all" \
    $sized [llength $candidates] $setup_limit $gained]
  return $sized
}
