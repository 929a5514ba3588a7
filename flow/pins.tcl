# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

# Ports whose names match any pattern, in name and bit order.
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Spreads ports evenly along one straight edge, on the tracks of its layer.
# M4 pins sit on vertical edges and M5 pins on horizontal ones; edge is the
# fixed coordinate, and inward is +1 or -1 towards the inside of the block.
proc spread_pins {ports layer edge from to inward {depth 0.240}} {
  set pitch 0.048
  set offset 0.012
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set middle [expr {$edge + $inward * $depth / 2.0}]
    if {$layer eq "M4"} {
      place_pin -pin_name $port -layer M4 -location [list $middle $track] -pin_size [list $depth 0.024]
    } else {
      place_pin -pin_name $port -layer M5 -location [list $track $middle] -pin_size [list 0.024 $depth]
    }
    set position [expr {$position + $step}]
  }
}

set corner_keepout 3.0

# ----------------------------------------------------------------------------
# Hint stream: west edge
# ----------------------------------------------------------------------------

spread_pins [ports_like {hint_*}] M4 0.0 $corner_keepout [expr {$die_height - $corner_keepout}] 1

# ----------------------------------------------------------------------------
# Patches: the notch's west edge, beside patch set 0
# ----------------------------------------------------------------------------

# The SAD lane registers fill the corridor below the notch's corner, so the
# patch data enters above it, where patch set 0 takes it at once. The notch
# pins reach 0.336 um in, to where the router first joined them clean.
spread_pins [ports_like {patch_*}] M4 $notch_x [expr {$notch_y + 8.0}] \
  [expr {$die_height - $corner_keepout}] -1 0.336

# ----------------------------------------------------------------------------
# Patch requests: the notch's south edge
# ----------------------------------------------------------------------------

spread_pins [ports_like {preq_*}] M5 $notch_y [expr {$notch_x + 20.0}] \
  [expr {$die_width - $corner_keepout}] -1 0.336

# ----------------------------------------------------------------------------
# Results: east edge below the notch
# ----------------------------------------------------------------------------

spread_pins [ports_like {result_*}] M4 $die_width $corner_keepout \
  [expr {$notch_y - $corner_keepout}] -1

# ----------------------------------------------------------------------------
# Clock, reset and test: south edge, between the hint tiles and patch set 1
# ----------------------------------------------------------------------------

# The clock sits in the middle of the group, with the scan chains either side.
set south_ports [concat [ports_like {scan_in*}] [ports_like {rst_n test_mode}] \
  [ports_like {clk}] [ports_like {scan_en}] [ports_like {scan_out*}]]
set south_from [expr {$hint_tiles_end + 4.0}]
set south_to   [expr {$die_width - $margin - 10.0 - $row_width - 4.0}]
spread_pins $south_ports M5 0.0 $south_from $south_to 1
