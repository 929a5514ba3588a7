# ============================================================================
# sram_clocks.tcl : SRAM clock gates hung early on the register tree
# ============================================================================

# Mean of the early and late rising arrival at a pin, at one corner.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The tree buffer that drives a net, or nothing.
proc tree_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Nets from a leaf net up to the root that run free of every clock gate, in
# that order. A net behind a gate stops with its registers, so it can never
# clock an SRAM.
proc free_branch {net} {
  set branch {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      lappend branch $net
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "ICG*" $master]} {
      set branch {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $branch
}

set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
set register_slow [mean_clock_arrival clk slow]
unset ::clock_tree_built

# Each SRAM clock pin has a clock gate of its own, placed beside the pin.
# The gates of a macro are fed from a branch of the register tree near
# them, at the level that clocks the pins 45 to 90 ps ahead of the
# registers at the fast corner, counting the gate's own delay. The macros'
# 50 ps of hold is then met without padding, and the paths into them keep
# their budget.
# The window is kept 5 ps inside the plan's 45 to 90 ps, which routing can
# shift by that much.
set least  50.0
set most   85.0
set target 65.0

# ----------------------------------------------------------------------------
# Leaf buffers of the register tree
# ----------------------------------------------------------------------------

set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match "DFF*" $sink] || [string match "SDF*" $sink])} {
      lappend leaves [list $driver {*}[lrange [[$driver findITerm Y] getAvgXY] 1 2]]
      break
    }
  }
}
puts "SRAM clocks: [llength $leaves] leaf buffers"

# ----------------------------------------------------------------------------
# One buffer a macro, at its tap
# ----------------------------------------------------------------------------

# A macro's gates are fed by a clock buffer of their own, which stands at
# its tap on the register tree and drives the wire to the gates. The tap
# then carries a short stub and one buffer pin. Hung straight on the tree,
# the gates' wires loaded its upper branches, and the registers' mean
# arrival rose by 49 ps at the slow corner with a spread of 70 ps.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

set by_macro [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm gate
  dict lappend by_macro [[$iterm getInst] getName] [list $gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set placed {}
set index 0
dict for {macro gates} $by_macro {
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] connect $net
  }
  lassign [[[lindex $gates 0 0] findITerm CLK] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend placed [list $buffer [lindex $gates 0 1] $x $y]
  incr index
}

# Puts a buffer on a tap, up to 15 um from the tap's driver toward its
# gates at x y. Buffers stood beside their drivers at first, and five of
# them shared one upper branch's driver at a row end, where sign-off read
# 4.3% of static drop on VDD (flow 25).
proc connect_tap {buffer tap x y} {
  global dbu
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set share [expr {$distance > 0 ? min(1.0, 15.0 * $dbu / $distance) : 0.0}]
  $buffer setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
  estimate_parasitics -placement
}

# Hangs a buffer on the free branch above one of the three leaves nearest
# its gates. Each branch is climbed until the SRAM pin leads the registers
# by least ps, and of all the taps tried the one nearest the target lead
# inside the window is kept, or else the one nearest the window.
proc hang {buffer pin x y} {
  global leaves register_fast least most target
  set nearest [lrange [lsort -real -index 0 [lmap leaf_entry $leaves {
    lassign $leaf_entry driver leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver
  }]] 0 2]
  set tried [dict create]
  foreach entry $nearest {
    foreach tap [free_branch [[[lindex $entry 1] findITerm Y] getNet]] {
      if {![dict exists $tried $tap]} {
        connect_tap $buffer $tap $x $y
        dict set tried $tap [expr {$register_fast - [rising_arrival $pin fast]}]
      }
      if {[dict get $tried $tap] >= $least} {
        break
      }
    }
  }
  set best ""
  set best_cost inf
  dict for {tap ahead} $tried {
    set outside [expr {max(0.0, $least - $ahead, $ahead - $most)}]
    set cost [expr {1000.0 * $outside + abs($ahead - $target)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  connect_tap $buffer $best $x $y
  return [dict get $tried $best]
}

foreach entry $placed {
  hang {*}$entry
}

# The buffers are legalized beside their taps. Each loads the branch of the
# ones hung before it, so those that end out of the window are hung again
# once all stand, twice at most.
foreach pass {1 2} {
  detailed_placement
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set register_fast [mean_clock_arrival clk fast]
  unset ::clock_tree_built
  foreach entry $placed {
    lassign $entry buffer pin
    set ahead [expr {$register_fast - [rising_arrival $pin fast]}]
    if {$ahead < $least || $ahead > $most} {
      set ahead [hang {*}$entry]
      puts [format "SRAM clocks: %s hung again, %.1f ps ahead" $pin $ahead]
    }
  }
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
unset ::clock_tree_built

# ----------------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------------

# A level of the tree is worth about 40 ps, so a buffer's size trims its
# lead by up to 10 ps either way, toward the target.
set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach entry $placed {
  lassign $entry buffer pin
  set best_master [$buffer getMaster]
  set best_ahead [expr {$register_fast - [rising_arrival $pin fast]}]
  if {abs($best_ahead - $target) <= 10.0} {
    continue
  }
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set ahead [expr {$register_fast - [rising_arrival $pin fast]}]
    if {abs($ahead - $target) < abs($best_ahead - $target)} {
      set best_master [$buffer getMaster]
      set best_ahead $ahead
    }
  }
  $buffer swapMaster $best_master
  puts [format "SRAM clocks: %s buffer %s, %.1f ps ahead" $pin [$best_master getName] $best_ahead]
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
set register_slow [mean_clock_arrival clk slow]
unset ::clock_tree_built

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "SRAM clocks: registers at %.1f ps (fast) and %.1f ps (slow)" $register_fast $register_slow]
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set fast [rising_arrival $pin fast]
  set slow [rising_arrival $pin slow]
  puts [format "SRAM clocks: %-50s net %-24s ahead %5.1f ps fast, %5.1f ps slow" $pin \
    [[$iterm getNet] getName] [expr {$register_fast - $fast}] [expr {$register_slow - $slow}]]
}
