# ============================================================================
# port_clocks.tcl : port registers clocked near the mean arrival
# ============================================================================

# Sign-off times every port against the registers' mean clock arrival, and
# limits the port registers' skew from it to 5% of the period at the slow
# corner. On the routed extraction the port registers spread some 40 ps
# either side of the mean, where the placement estimates of the tree show
# 11 ps, and moving them then to far leaves broke the layout. So this runs
# after the tree on estimates and again on the routed extraction
# (port_clock_stage route), where it leaves the parasitics as read and only
# edits: each early group of port registers on one leaf gets delay buffers
# of its own, and each late register moves to a leaf nearby just ahead of
# the mean. Hold is repaired in the next round, on a new extraction.
if {![info exists port_clock_stage]} {
  set port_clock_stage tree
}
set period       [get_property [get_clocks clk] period]
set port_window  [expr {0.04 * $period}]
set target       -8.0
set buffer_delay 20.0
set leaf_reach   40.0
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]

proc clock_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    # Spare cells have their clock pins tied low, with no arrival (-INF)
    if {[string match spare_* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$sum / $count}
}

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

# Registers behind the data inputs and ahead of the outputs
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  set register [$block findInst [get_full_name $cell]]
  if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
    lappend port_registers $register
  }
}
set port_registers [lsort -unique $port_registers]

proc port_spread {registers mean} {
  set spread {}
  foreach register $registers {
    lappend spread [expr {[clock_arrival [$register findITerm CLK]] - $mean}]
  }
  lsort -real $spread
}

if {$port_clock_stage ne "route"} {
  estimate_parasitics -placement
}
set spread [port_spread $port_registers [mean_arrival]]
puts [format "Port clocks: %d port registers, %+.1f to %+.1f ps from the mean on the %s stage" \
  [llength $port_registers] [lindex $spread 0] [lindex $spread end] $port_clock_stage]

# ----------------------------------------------------------------------------
# Early registers: a delay buffer a leaf
# ----------------------------------------------------------------------------

set delay_count 0
set rounds [expr {$port_clock_stage eq "route" ? 1 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$port_clock_stage ne "route"} {
    estimate_parasitics -placement
  }
  set mean [mean_arrival]
  set early [dict create]
  foreach register $port_registers {
    set clock_pin [$register findITerm CLK]
    set arrival [clock_arrival $clock_pin]
    if {$arrival < $mean - $port_window} {
      dict lappend early [[$clock_pin getNet] getName] [list $clock_pin $arrival]
    }
  }
  puts [format "Port clocks: round %d, mean %.1f ps, %d leaves with early port registers" \
    $round $mean [dict size $early]]
  if {[dict size $early] == 0} break
  dict for {net_name entries} $early {
    set x 0
    set y 0
    set names {}
    set latest -inf
    foreach entry $entries {
      lassign $entry pin arrival
      set latest [expr {max($latest, $arrival)}]
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend names [get_pins "[string map {[ \\[ ] \\]} [[$pin getInst] getName]]/CLK"]
    }
    set count [llength $entries]
    set cell [expr {$count <= 8 ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set stages [expr {max(1, min(3, round(($mean + $target - $latest) / $buffer_delay)))}]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $cell -load_pins $names -location $location \
        -buffer_name port_clock_delay -net_name port_clock_delay
      incr delay_count
    }
    if {$port_clock_stage eq "route"} {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # The repairs leave clock buffers and clock nets alone
  foreach inst [$block getInsts] {
    if {[string match port_clock_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
}

# ----------------------------------------------------------------------------
# Late registers: a nearby leaf near the mean
# ----------------------------------------------------------------------------

if {$port_clock_stage ne "route"} {
  estimate_parasitics -placement
}
set mean [mean_arrival]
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
set moved 0
set left {}
foreach register $port_registers {
  set clock_pin [$register findITerm CLK]
  set arrival [clock_arrival $clock_pin]
  if {$arrival <= $mean + $port_window} continue
  set own [$clock_pin getNet]
  set domain [clock_domain $own]
  set box [$register getBBox]
  set best ""
  set best_distance [expr {$leaf_reach * $dbu}]
  foreach leaf $leaves {
    lassign $leaf net leaf_arrival leaf_domain driver
    if {$net eq $own || $leaf_domain ne $domain || $leaf_arrival > $mean
        || $leaf_arrival < $mean - 0.5 * $port_window} continue
    set dbox [$driver getBBox]
    set distance [expr {abs([$dbox xMin] - [$box xMin]) + abs([$dbox yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend left [$register getName]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  foreach net [list $own $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr moved
}

# Spread after the edits; on the routed stage the new clock nets have no
# parasitics until the round reroutes them, so the spread is the one before.
if {$port_clock_stage ne "route"} {
  estimate_parasitics -placement
  set mean [mean_arrival]
  set spread [port_spread $port_registers $mean]
}
puts [format "Port clocks: %d delay buffers, %d late registers moved, %d left late; port registers %+.1f to %+.1f ps from the mean %.1f ps%s" \
  $delay_count $moved [llength $left] [lindex $spread 0] [lindex $spread end] $mean \
  [expr {$port_clock_stage eq "route" ? " before the edits" : ""}]]
foreach name $left {
  puts "Port clocks: $name has no leaf near the mean within $leaf_reach um"
}
