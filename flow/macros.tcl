# ============================================================================
# macros.tcl : SRAM placement by unit and bank
# ============================================================================

# Macro instances of one master inside one unit, in bank order.
proc macros_of {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}*" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Places a macro with its lower-left corner at x y (um), then moves it up to
# half an M4 pitch so that its pins sit on the M4 tracks.
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set clock [[$inst getMaster] findMTerm clk]
  if {$clock eq "NULL"} {
    set clock [[$inst getMaster] findMTerm wclk]
  }
  set pin [lindex [$clock getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  set local_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master_height [[$inst getMaster] getHeight]
  if {$orient in {MX R180}} {
    set local_y [expr {$master_height - $local_y}]
  }
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set pin_y [expr {round($y * $dbu) + $local_y}]
  set shift [expr {($offset - $pin_y) % $pitch}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
  $inst setPlacementStatus FIRM
}

set ram_width     33.250
set ram_height    46.800
set file_width    8.360
set file_height   28.000
set channel       20.000

# ----------------------------------------------------------------------------
# Patch set 0: top edge, west of the notch, read pins facing south
# ----------------------------------------------------------------------------

# Banks go in pairs, mirrored so that both banks of a pair face one channel
# with their data pins, where their read-data registers are placed.
set patch_banks [macros_of fakeram7_64x256 u_patch_store]
set row_width   [expr {4 * $ram_width + 2 * $channel}]
set x           [expr {$notch_x - 14.0 - $row_width}]
set y           [expr {$die_height - $margin - $ram_height}]
foreach bank [lrange $patch_banks 0 3] orient {MY R0 MY R0} {
  put_macro $bank $x $y $orient
  set x [expr {$x + $ram_width + ($orient eq "MY" ? $channel : 0.0)}]
}

# ----------------------------------------------------------------------------
# Patch set 1: bottom edge, below the notch, flipped so read pins face north
# ----------------------------------------------------------------------------

set x [expr {$die_width - $margin - 10.0 - $row_width}]
set y $margin
foreach bank [lrange $patch_banks 4 7] orient {R180 MX R180 MX} {
  put_macro $bank $x $y $orient
  set x [expr {$x + $ram_width + ($orient eq "R180" ? $channel : 0.0)}]
}

# ----------------------------------------------------------------------------
# Hint tiles: bottom edge, west, pins facing each other
# ----------------------------------------------------------------------------

set x [expr {$margin + 8.0}]
foreach tile [macros_of fakeram7_64x256 u_cluster] orient {R180 MX} {
  put_macro $tile $x $margin $orient
  set x [expr {$x + $ram_width + $channel}]
}
set hint_tiles_end [expr {$x - $channel}]

# ----------------------------------------------------------------------------
# Luma queue: two rows of four between clustering and the SAD array
# ----------------------------------------------------------------------------

# Each row is two back-to-back pairs: the inner pins share one channel, and
# the outer pins face the clustering engine and the SAD array. The rows stand
# 0.5 um apart, since their M4 supply pins at the shared edge are too close
# when they abut.
set luma_banks [macros_of fakeregfile_64x64 u_luma_queue]
set luma_x     [expr {round(0.29 * $die_width)}]
set luma_y     [expr {max(round(0.305 * $die_height), $margin + $ram_height + 4.0)}]
foreach row {0 1} {
  set x $luma_x
  set y [expr {$luma_y + $row * ($file_height + 0.5)}]
  foreach bank [lrange $luma_banks [expr {4 * $row}] [expr {4 * $row + 3}]] orient {R0 MY R0 MY} {
    put_macro $bank $x $y $orient
    set x [expr {$x + $file_width + ($orient eq "MY" ? $channel : 0.0)}]
  }
}

puts "Macros: [llength $patch_banks] patch banks, [llength $luma_banks] luma banks placed"
