# ============================================================================
# soc_place.tcl : placement of bluebottle_mcf instances in the SoC
# ============================================================================

# The top must read a technology LEF that defines the OVERLAP layer, because
# the L outline and the notch are known only from the macro's OVERLAP shapes.

set bluebottle_orientations {R0 MX MY R180}

# The halo is 8 rows by 40 sites. Its first 1.08 um matches the block's own
# core margin, so that cells stand as far from the edge on both sides, and
# the second 1.08 um keeps cell pins away from where the top's M2 and M3
# drop from the M4 and M5 pins.
set bluebottle_halo 2.16

# Nearest position to start (database units) on the grid origin + k * step
# at which the pin, standing at offset from the placed edge, also lies on the
# track grid origin + k * pitch. The grids repeat together within pitch
# steps.
proc bluebottle_snap {start grid_origin step offset track_origin pitch} {
  set base [expr {$grid_origin + round(double($start - $grid_origin) / $step) * $step}]
  for {set k 0} {$k <= $pitch} {incr k} {
    foreach candidate [list [expr {$base - $k * $step}] [expr {$base + $k * $step}]] {
      if {($candidate + $offset - $track_origin) % $pitch == 0} {
        return $candidate
      }
    }
  }
  error "place_bluebottle: the row grid (step $step) and the track grid (pitch $pitch) never meet"
}

# First line and pitch of the top's track grid on a layer, in x or y.
proc bluebottle_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "place_bluebottle: the top has no tracks on $layer_name"
  }
  set lines [lsort -integer [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Centre of the first signal pin shape of the master on a layer, in the
# master's own coordinates.
proc bluebottle_pin_centre {master layer_name} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  error "place_bluebottle: [$master getName] has no signal pin on $layer_name"
}

# Places one instance with the lower-left corner of its box near x y (um),
# fixes it, and blocks the top's cells from a halo around its L outline.
proc place_bluebottle {instance x y orientation} {
  global bluebottle_orientations bluebottle_halo

  if {$orientation ni $bluebottle_orientations} {
    error "place_bluebottle: orientation $orientation of $instance would turn the M4 and M5 pins off\
      their preferred directions; use one of $bluebottle_orientations"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "place_bluebottle: no instance $instance"
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # L outline from the OVERLAP shapes
  set notch_x 0
  set notch_y 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "OVERLAP"} {
      continue
    }
    if {[$box yMax] == $height} {
      set notch_x [expr {max($notch_x, [$box xMax])}]
    }
    if {[$box xMax] == $width} {
      set notch_y [expr {max($notch_y, [$box yMax])}]
    }
  }
  if {$notch_x == 0 || $notch_y == 0} {
    error "place_bluebottle: [$master getName] has no OVERLAP shape; read a technology LEF that defines OVERLAP"
  }

  # Row and track grids of the top
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    error "place_bluebottle: the top has no rows"
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  lassign [bluebottle_tracks M5 x] track_x pitch_x
  lassign [bluebottle_tracks M4 y] track_y pitch_y

  # Pin offsets from the placed lower-left corner
  set pin_x [lindex [bluebottle_pin_centre $master M5] 0]
  set pin_y [lindex [bluebottle_pin_centre $master M4] 1]
  if {$orientation in {MY R180}} {
    set pin_x [expr {$width - $pin_x}]
  }
  if {$orientation in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }

  set left [bluebottle_snap [expr {round($x * $dbu)}] $row_x [$site getWidth] $pin_x $track_x $pitch_x]
  set bottom [bluebottle_snap [expr {round($y * $dbu)}] $row_y [$site getHeight] $pin_y $track_y $pitch_y]
  set die [$block getDieArea]
  if {$left < [$die xMin] || $bottom < [$die yMin] || $left + $width > [$die xMax] || $bottom + $height > [$die yMax]} {
    error [format "place_bluebottle: %s at %.3f %.3f leaves the die" $instance \
      [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  }

  # Placed again: free it and drop its old halo
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      odb::dbBlockage_destroy $blockage
    }
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM

  # Halo on the outer edges only
  # The notch edges get none, because the top places the reference cache's
  # data banks against them.
  set halo [expr {round($bluebottle_halo * $dbu)}]
  set strips [list \
    [list -$halo -$halo 0 [expr {$height + $halo}]] \
    [list 0 -$halo [expr {$width + $halo}] 0] \
    [list $width 0 [expr {$width + $halo}] $notch_y] \
    [list 0 $height $notch_x [expr {$height + $halo}]]]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$orientation in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orientation in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set x0 [expr {max($left + $x0, [$die xMin])}]
    set y0 [expr {max($bottom + $y0, [$die yMin])}]
    set x1 [expr {min($left + $x1, [$die xMax])}]
    set y1 [expr {min($bottom + $y1, [$die yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      create_blockage -inst $instance -region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    }
  }

  puts [format "place_bluebottle: %s %s at %.3f %.3f" $instance $orientation \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}
