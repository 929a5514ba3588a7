# ============================================================================
# notch.tcl : notch held by obstructions during detailed routing
# ============================================================================

# The router takes the notch of the L-shaped die for an obstruction with
# wide-metal spacing, which no pin on the notch's edges can meet. During
# detailed routing the die is therefore its bounding box, and obstructions
# hold the notch on M1 to M7 and their vias at the layers' own spacing. Only
# a short window in front of each notch pin, on the pin's layer, has zero
# spacing, so that the pin may touch it. Guards inside the die close the
# tracks beside each pin within the notch's wide-metal spacing, so that no
# other wire ends in a window nearer to the notch than the other wires do.

set notch_window_side  0.096
set notch_window_depth 0.200
set notch_guard_depth  0.072
set notch_guard_gap    0.030

# Spans of the pins along one notch edge, in order.
proc notch_pins {layer axis edge} {
  set spans {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "x" && [$box xMax] == $edge} {
          lappend spans [list [$box yMin] [$box yMax]]
        } elseif {$axis eq "y" && [$box yMax] == $edge} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Spans along one notch edge in front of its pins, merged where they meet.
proc notch_windows {pins low high} {
  global notch_window_side
  set side [expr {round($notch_window_side * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set merged {}
  foreach pin $pins {
    lassign $pin from to
    set from [expr {max($from - $side, $low)}]
    set to   [expr {min($to + $side, $high)}]
    if {[llength $merged] && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
    } else {
      lappend merged [list $from $to]
    }
  }
  return $merged
}

# Guards inside the die between the pins of one window, as spans along the
# edge.
proc notch_guards {pins low high} {
  global notch_guard_gap
  set gap [expr {round($notch_guard_gap * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set guards {}
  set from $low
  foreach pin $pins {
    lassign $pin pin_low pin_high
    if {$pin_high < $low || $pin_low > $high} {
      continue
    }
    lappend guards [list $from [expr {$pin_low - $gap}]]
    set from [expr {$pin_high + $gap}]
  }
  lappend guards [list $from $high]
  return $guards
}

proc notch_obstruction {layer x0 y0 x1 y1 {spacing ""}} {
  global notch_obstructions
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set block [ord::get_db_block]
  set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
  if {$spacing ne ""} {
    $obstruction setMinSpacing $spacing
  }
  lappend notch_obstructions $obstruction
}

proc notch_hold {} {
  global notch_die notch_obstructions notch_window_depth notch_guard_depth
  set block [ord::get_db_block]
  set notch_die [$block getDieAreaPolygon]
  set box [$block getDieArea]
  set points [$notch_die getPoints]
  if {[llength $points] < 6} {
    error "notch: the die is not notched"
  }

  # Inner corner of the north-east notch
  set x_max [$box xMax]
  set y_max [$box yMax]
  set inner_x $x_max
  set inner_y $y_max
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] && $x < $inner_x} { set inner_x $x }
    if {$y > [$box yMin] && $y < $inner_y} { set inner_y $y }
  }
  set depth [expr {round($notch_window_depth * [$block getDbUnitsPerMicron])}]
  set guard [expr {round($notch_guard_depth * [$block getDbUnitsPerMicron])}]

  $block setDieArea [odb::Rect [$box xMin] [$box yMin] $x_max $y_max]
  set notch_obstructions {}

  # Layers without notch pins
  foreach layer {M1 M2 M3 M6 M7 V1 V2 V3 V4 V5 V6} {
    notch_obstruction $layer $inner_x $inner_y $x_max $y_max
  }

  # M4: pins on the west edge of the notch
  notch_obstruction M4 [expr {$inner_x + $depth}] $inner_y $x_max $y_max
  set pins [notch_pins M4 x $inner_x]
  set from $inner_y
  foreach span [notch_windows $pins $inner_y $y_max] {
    lassign $span low high
    notch_obstruction M4 $inner_x $from [expr {$inner_x + $depth}] $low
    notch_obstruction M4 $inner_x $low [expr {$inner_x + $depth}] $high 0
    foreach piece [notch_guards $pins $low $high] {
      notch_obstruction M4 [expr {$inner_x - $guard}] [lindex $piece 0] $inner_x [lindex $piece 1] 0
    }
    set from $high
  }
  notch_obstruction M4 $inner_x $from [expr {$inner_x + $depth}] $y_max

  # M5: pins on the south edge of the notch
  notch_obstruction M5 $inner_x [expr {$inner_y + $depth}] $x_max $y_max
  set pins [notch_pins M5 y $inner_y]
  set from $inner_x
  foreach span [notch_windows $pins $inner_x $x_max] {
    lassign $span low high
    notch_obstruction M5 $from $inner_y $low [expr {$inner_y + $depth}]
    notch_obstruction M5 $low $inner_y $high [expr {$inner_y + $depth}] 0
    foreach piece [notch_guards $pins $low $high] {
      notch_obstruction M5 [lindex $piece 0] [expr {$inner_y - $guard}] [lindex $piece 1] $inner_y 0
    }
    set from $high
  }
  notch_obstruction M5 $from $inner_y $x_max [expr {$inner_y + $depth}]

  puts [format "Notch held by %d obstructions from x %.3f y %.3f" [llength $notch_obstructions] \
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
