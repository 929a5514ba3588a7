# ============================================================================
# region_balance_sample.tcl : register sample and delay of a tap's region
# ============================================================================

proc region_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "region delay: no arrival at $pin"
}

# Register clock pins below a region's tap, through buffers and gates
proc region_pins {region} {
  set block [ord::get_db_block]
  set tap [$block findInst clock_trunk_${region}_$::env(TRUNK_HOPS)]
  set nets [list [[$tap findITerm Y] getNet]]
  set pins {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match BUF* $name]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $name]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc region_registers {region} {
  llength [region_pins $region]
}

# An even sample of 96 pins
proc region_sample {region} {
  set pins [region_pins $region]
  set step [expr {max(1, [llength $pins] / 96)}]
  set chosen {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend chosen [lindex $pins $index]
  }
  return $chosen
}

# Mean delay of the pins from the region's tap, slow and fast
proc region_delay {region pins} {
  set tap "clock_trunk_${region}_$::env(TRUNK_HOPS)/Y"
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [region_arrival $pin $corner]}]
    }
    lappend result [expr {$sum / [llength $pins] - [region_arrival $tap $corner]}]
  }
  return $result
}
