# ============================================================================
# port_skew.tcl : late port registers moved to leaves near the mean
# ============================================================================

# Sign-off limits the clock skew of the port registers to 5% of the period
# at the slow corner, counted from the mean arrival. Some port registers grow
# late only through the repairs and the routing, so on the extraction of the
# routed design each one more than port_limit after or before the mean is
# moved to the nearest leaf behind the same clock gate, or behind none,
# whose registers lie within 10 ps of the mean, and hold is repaired.
set port_limit  28.0
set leaf_window 10.0

# Clock gate above a clock net, or the root
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

proc clock_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Mean arrival of the registers at the slow corner
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set mean [expr {$sum / $count}]

# Leaves of the tree by the net above them, with a register's arrival
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend leaves [list $net [clock_arrival $iterm] [clock_domain $net] [$driver getInst]]
      break
    }
  }
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  lappend port_registers [get_full_name $cell]
}

set moved 0
foreach name [lsort -unique $port_registers] {
  set register [$block findInst $name]
  if {$register eq "NULL"} continue
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set arrival [clock_arrival $clock_pin]
  if {abs($arrival - $mean) <= $port_limit} continue

  # Only leaves behind the same clock gate, or none
  set own [$clock_pin getNet]
  set domain [clock_domain $own]
  set box [$register getBBox]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_arrival leaf_domain driver
    if {$net eq $own || $leaf_domain ne $domain || abs($leaf_arrival - $mean) > $leaf_window} continue
    set dbox [$driver getBBox]
    set distance [expr {abs([$dbox xMin] - [$box xMin]) + abs([$dbox yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "Port skew: %s at %+.1f ps has no leaf near the mean" $name [expr {$arrival - $mean}]]
    continue
  }
  puts [format "Port skew: %s at %+.1f ps moved from %s to %s, %.1f um away" $name \
    [expr {$arrival - $mean}] [$own getName] [$best getName] [expr {$best_distance / 1000.0}]]
  $clock_pin disconnect
  $clock_pin connect $best
  foreach net [list $own $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr moved
}
puts [format "Port skew: %d port registers moved, mean arrival %.1f ps at the slow corner" $moved $mean]
repair_hold
