# ============================================================================
# notch.tcl : notch held by obstructions during detailed routing
# ============================================================================

# The router takes the notch of the L-shaped die for an obstruction with
# wide-metal spacing, which no pin on the notch's edges can meet. During
# detailed routing the die is therefore its bounding box, and obstructions
# on M1 to M7 keep every wire out of the notch. Those on the pin layers M4
# and M5 have zero spacing, so that the pins may touch them, while the others
# keep the layers' own spacing.
proc notch_hold {} {
  global notch_die notch_obstructions
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set notch_die [$block getDieAreaPolygon]
  set box [$block getDieArea]
  set points [$notch_die getPoints]
  if {[llength $points] < 6} {
    error "notch: the die is not notched"
  }

  # Inner corner of the north-east notch
  set inner_x [$box xMax]
  set inner_y [$box yMax]
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] && $x < $inner_x} { set inner_x $x }
    if {$y > [$box yMin] && $y < $inner_y} { set inner_y $y }
  }

  $block setDieArea [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set notch_obstructions {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] \
      $inner_x $inner_y [$box xMax] [$box yMax]]
    if {$name in {M4 M5}} {
      $obstruction setMinSpacing 0
    }
    lappend notch_obstructions $obstruction
  }
  puts [format "Notch held by obstructions from x %.3f y %.3f" \
    [expr {$inner_x / 1000.0}] [expr {$inner_y / 1000.0}]]
}

proc notch_release {} {
  global notch_die notch_obstructions
  foreach obstruction $notch_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  [ord::get_db_block] setDieArea $notch_die
  set notch_obstructions {}
}
