# ============================================================================
# clock_regions.tcl : clock regions of the L-shaped core
# ============================================================================

# The regions follow the floorplan, found from the die outline and the macro
# places: the west arm ends at the luma queue's east edge, the north arm is
# the part west of the notch above its lower edge, and the result column
# lies east of patch set 1's last bank. The south body is the rest.
proc clock_regions_init {} {
  global clock_region_bounds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set luma_east 0
  set patch1_east 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_luma_queue*" $name]} {
      set luma_east [expr {max($luma_east, [$box xMax])}]
    }
    if {[string match {u_patch_store.g_set\[1\]*} $name]} {
      set patch1_east [expr {max($patch1_east, [$box xMax])}]
    }
  }
  if {$luma_east == 0 || $patch1_east == 0} {
    error "clock regions: luma queue or patch set 1 not found"
  }

  # The outline's points come as a list of pairs in the router and as a
  # vector object in the timer, where a plain foreach reads no point and the
  # north arm is lost.
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] == 1 && [info commands $points] ne ""} {
    set vector $points
    set points {}
    for {set index 0} {$index < [$vector size]} {incr index} {
      set point [$vector get $index]
      lappend points [list [$point getX] [$point getY]]
    }
  }

  # Notch: the die's lowest edge that does not lie on y = 0
  set notch_south inf
  foreach point $points {
    set y [lindex $point 1]
    if {$y > 0} {
      set notch_south [expr {min($notch_south, $y)}]
    }
  }

  if {$notch_south == inf} {
    error "clock regions: no notch found in the die outline"
  }

  set clock_region_bounds [dict create \
    west_east    [expr {double($luma_east) / $dbu}] \
    result_west  [expr {double($patch1_east) / $dbu}] \
    north_south  [expr {double($notch_south) / $dbu}]]
  return $clock_region_bounds
}

# Region of a point in microns: west, north, south or result
proc clock_region {x y} {
  global clock_region_bounds
  if {$x < [dict get $clock_region_bounds west_east]} {
    return west
  }
  if {$y >= [dict get $clock_region_bounds north_south]} {
    return north
  }
  if {$x >= [dict get $clock_region_bounds result_west]} {
    return result
  }
  return south
}
