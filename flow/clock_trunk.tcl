# ============================================================================
# clock_trunk.tcl : clock trunk from the pin to one tap a region
# ============================================================================

source flow/clock_regions.tcl
clock_regions_init

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clk_net    [$block findNet clk]
set trunk_hops [expr {[info exists ::env(TRUNK_HOPS)] ? $::env(TRUNK_HOPS) : 3}]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUF)]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Places a trunk cell may take
# ----------------------------------------------------------------------------

# Macros with a margin for the cell and the halo, and the core's outline
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - 3.0}] [expr {[um [$box yMin]] - 3.0}] \
    [expr {[um [$box xMax]] + 3.0}] [expr {[um [$box yMax]] + 3.0}]]
}
set notch_west [dict get $clock_region_bounds north_south]
foreach point [[$block getDieAreaPolygon] getPoints] {
  if {[lindex $point 1] > 0 && [lindex $point 1] < [$core yMax]} {
    set notch_corner [list [um [lindex $point 0]] [um [lindex $point 1]]]
  }
}
lappend keepouts [list [expr {[lindex $notch_corner 0] - 3.0}] [expr {[lindex $notch_corner 1] - 3.0}] \
  [expr {[lindex $core_box 2] + 1.0}] [expr {[lindex $core_box 3] + 1.0}]]

proc free_point {point} {
  global keepouts core_box
  lassign $point x y
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + 2.0 || $x > $x1 - 4.0 || $y < $y0 + 0.5 || $y > $y1 - 2.0} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Nearest free point, searched on growing squares
proc nearest_free {point} {
  lassign $point x y
  for {set radius 0.0} {$radius < 60.0} {set radius [expr {$radius + 1.0}]} {
    set best ""
    set best_distance inf
    for {set step -$radius} {$step <= $radius} {set step [expr {$step + 1.0}]} {
      foreach candidate [list [list [expr {$x + $step}] [expr {$y - $radius}]] \
                              [list [expr {$x + $step}] [expr {$y + $radius}]] \
                              [list [expr {$x - $radius}] [expr {$y + $step}]] \
                              [list [expr {$x + $radius}] [expr {$y + $step}]]] {
        if {[free_point $candidate] && [manhattan $candidate $point] < $best_distance} {
          set best $candidate
          set best_distance [manhattan $candidate $point]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "clock trunk: no free place near $point"
}

# ----------------------------------------------------------------------------
# Sinks of the clock and their regions
# ----------------------------------------------------------------------------

# Each register clock gate goes to its registers' centroid, and counts as
# its registers at that place.
proc gate_registers {gate} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  list $count $sum_x $sum_y
}

# The pin's own group: the reset synchronizer, and every sink in the
# channel between the macros that flank the pin.
set pin_box  [[$block findBTerm clk] getBBox]
set pin_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set channel_west [lindex $core_box 0]
set channel_east [lindex $core_box 2]
set channel_north [lindex $core_box 3]
foreach box $keepouts {
  lassign $box bx0 by0 bx1 by1
  if {$by0 > 10.0} continue
  if {$bx1 < $pin_x} {
    set channel_west [expr {max($channel_west, $bx1)}]
    set channel_north [expr {min($channel_north, $by1)}]
  } elseif {$bx0 > $pin_x} {
    set channel_east [expr {min($channel_east, $bx0)}]
  }
}
puts [format "Clock trunk: pin at %.2f um, its channel %.1f to %.1f um wide and %.1f um high" \
  $pin_x $channel_west $channel_east $channel_north]

set groups [dict create]
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lassign [gate_registers $inst] count sum_x sum_y
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  } else {
    set count 1
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  if {[string match *reset_sync* [$inst getName]]
      || ($x > $channel_west && $x < $channel_east && $y < $channel_north)} {
    set region edge
  } else {
    set region [clock_region $x $y]
  }
  dict lappend groups $region [list $iterm $count $x $y]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each region's tap stands at the centroid of its registers, the edge
# group's at the pin.
set root [nearest_free [list $pin_x [expr {[lindex $core_box 1] + 1.0}]]]
set taps [dict create]
foreach region {west north south result edge} {
  if {![dict exists $groups $region]} {
    error "clock trunk: no registers in region $region"
  }
  set weight 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [dict get $groups $region] {
    lassign $sink iterm count x y
    incr weight $count
    set sum_x [expr {$sum_x + $count * $x}]
    set sum_y [expr {$sum_y + $count * $y}]
  }
  if {$region eq "edge"} {
    set point [nearest_free [list $pin_x [expr {[lindex $core_box 1] + 4.0}]]]
  } else {
    set point [nearest_free [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]]
  }
  dict set taps $region [dict create point $point weight $weight sinks [llength [dict get $groups $region]]]
}

# Every branch has the same hops of the same length: that of the farthest
# tap, shared out. Nearer taps take a longer way.
set reach 0.0
dict for {region tap} $taps {
  set reach [expr {max($reach, [manhattan $root [dict get $tap point]])}]
}
set hop [expr {ceil($reach / $trunk_hops)}]
puts [format "Clock trunk: root at %.2f %.2f um, farthest tap %.1f um away, %d hops of %.1f um" \
  {*}$root $reach $trunk_hops $hop]

# Points at exactly one hop from a point, free, on a diamond sampled every
# 0.25 um
proc hop_points {from} {
  global hop
  lassign $from x y
  set points {}
  set steps [expr {int(4 * $hop / 0.25)}]
  for {set index 0} {$index < $steps} {incr index} {
    set walk [expr {$index * 0.25}]
    set side [expr {int($walk / $hop)}]
    set along [expr {$walk - $side * $hop}]
    switch $side {
      0 { set point [list [expr {$x + $hop - $along}] [expr {$y + $along}]] }
      1 { set point [list [expr {$x - $along}] [expr {$y + $hop - $along}]] }
      2 { set point [list [expr {$x - $hop + $along}] [expr {$y - $along}]] }
      default { set point [list [expr {$x + $along}] [expr {$y - $hop + $along}]] }
    }
    if {[free_point $point]} {
      lappend points $point
    }
  }
  return $points
}

# The way of one branch: points from the root, one hop apart, ending one
# hop from the tap. Each step prefers the point that leaves the rest of
# the way nearest an even share.
proc branch_way {from target left} {
  global hop
  if {$left == 1} {
    if {abs([manhattan $from $target] - $hop) < 0.6} {
      return [list $target]
    }
    return ""
  }
  set share [expr {($left - 1) * $hop}]
  set ranked {}
  foreach point [hop_points $from] {
    set rest [manhattan $point $target]
    if {$rest > $share + 0.01} continue
    if {$left == 2 && abs($rest - $hop) > 0.6} continue
    lappend ranked [list [expr {abs($share - $rest - 0.5 * ($left - 2) * $hop)}] $point]
  }
  set ranked [lsort -real -index 0 $ranked]
  set stride [expr {max(1, [llength $ranked] / 24)}]
  foreach entry [lmap {index} [lsearch -all $ranked *] {expr {$index % $stride ? [continue] : [lindex $ranked $index]}}] {
    set way [branch_way [lindex $entry 1] $target [expr {$left - 1}]]
    if {$way ne ""} {
      return [concat [list [lindex $entry 1]] $way]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Trunk cells and nets
# ----------------------------------------------------------------------------

proc trunk_cell {name point} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set root_cell [trunk_cell clock_trunk_root $root]
set root_net [trunk_net clock_trunk_root]
[$root_cell findITerm A] connect $clk_net
[$root_cell findITerm Y] connect $root_net

set trunk_nets [list $root_net]
set tap_nets {}
dict for {region tap} $taps {
  set way [branch_way $root [dict get $tap point] $trunk_hops]
  if {$way eq ""} {
    error "clock trunk: no way of $trunk_hops hops to the $region tap"
  }
  set previous $root_net
  set points [concat [list $root] $way]
  set index 0
  foreach point $points {
    set name clock_trunk_${region}_$index
    set cell [trunk_cell $name $point]
    set net [trunk_net $name]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $net
    lappend trunk_nets $net
    set previous $net
    incr index
  }
  lappend tap_nets $previous
  dict set taps $region net $previous
  foreach sink [dict get $groups $region] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $previous
  }
  puts [format "Clock trunk: %-6s tap at %6.1f %6.1f um, %5d sinks for %5d registers, way %s" $region \
    {*}[dict get $tap point] [dict get $tap sinks] [dict get $tap weight] \
    [join [lmap point $way {format "(%.1f %.1f)" {*}$point}] " "]]
}

# The trunk's cells stay as built: repairs neither size nor move them
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Trunk wires keep double width and spacing on the upper layers
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net [lrange $trunk_nets 0 end-0] {
  if {$net in $tap_nets} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
