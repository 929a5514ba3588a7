# ============================================================================
# sram_clocks.tcl : SRAM clock pins hung early on the register tree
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

# Each SRAM gets a clock buffer of its own beside its clock pins. It is fed
# from the branch of the register tree that clocks the registers nearest the
# SRAM, as many levels up as it takes to clock the SRAM at least 45 ps ahead
# of the registers at the fast corner (about 65 ps at the slow one). The
# macros' 50 ps of hold is then met without padding, and the paths into them
# keep their budget.
set least 45.0
set most  90.0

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
# One buffer a macro, on the branch above its nearest leaf
# ----------------------------------------------------------------------------

set by_macro [dict create]
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  dict lappend by_macro [[$iterm getInst] getName] $iterm
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index  0
set placed {}
dict for {macro iterms} $by_macro {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend placed [list $buffer "$macro/[[[lindex $iterms 0] getMTerm] getName]"]
  incr index
}

# The buffers are legalized before their taps are chosen, since the channels
# beside the SRAM pins are full of slice registers and a buffer can land
# some way off.
global_connect
detailed_placement

# Hangs a buffer on the free branch above the leaf nearest to it, as many
# levels up as it takes to clock its SRAM least ps ahead of the registers.
proc hang {buffer pin} {
  global leaves register_fast least
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  set leaf [lindex [lsort -real -index 0 [lmap leaf_entry $leaves {
    lassign $leaf_entry driver leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver
  }]] 0 1]
  foreach tap [free_branch [[$leaf findITerm Y] getNet]] {
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set ahead [expr {$register_fast - [rising_arrival $pin fast]}]
    if {$ahead >= $least} {
      break
    }
  }
  return $ahead
}

# Each buffer loads the branch of the ones hung before it, so those that end
# out of the window are hung again once all stand.
foreach entry $placed {
  hang {*}$entry
}
set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
unset ::clock_tree_built
foreach entry $placed {
  lassign $entry buffer pin
  set ahead [expr {$register_fast - [rising_arrival $pin fast]}]
  if {$ahead < $least - 5.0 || $ahead > $most} {
    set ahead [hang $buffer $pin]
    puts [format "SRAM clocks: %s hung again, %.1f ps ahead" $pin $ahead]
  }
}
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
