# ============================================================================
# sram_clocks.tcl : SRAM clock gates fed early from the trunk's root
# ============================================================================

# Mean of the early and late rising arrival at a pin, at one corner.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
set register_slow [mean_clock_arrival clk slow]
unset ::clock_tree_built

# Each SRAM clock pin has a clock gate of its own, placed beside the pin,
# and is clocked 45 to 90 ps ahead of the registers at the fast corner,
# counting the gate's own delay. The macros' 50 ps of hold is then met
# without padding, and the paths into them keep their budget.
# The window is kept 5 ps inside the plan's 45 to 90 ps, which routing can
# shift by that much.
set least  50.0
set most   85.0
set target 65.0

# ----------------------------------------------------------------------------
# One buffer a macro
# ----------------------------------------------------------------------------

# A macro's gates are fed by a clock buffer of their own beside them.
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

# The macros' buffers are fed from the trunk's root through a tree of their
# own, a fixed point that no placement moves and that every region's branch
# shares, so the taps stay equal. Hung on the register tree, the buffers
# loaded its upper branches by different amounts in each run, which moved
# the mean arrival.
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUF)] clock_sram_feed]
set feed_net [odb::dbNet_create $block clock_sram_feed]
$feed_net setSigType CLOCK
set root_net [$block findNet clock_trunk_root]
[$feed findITerm A] connect $root_net
[$feed findITerm Y] connect $feed_net
$feed setLocation {*}[[[$root_net getFirstOutput] getInst] getLocation]
$feed setPlacementStatus PLACED
foreach entry $placed {
  [[lindex $entry 0] findITerm A] connect $feed_net
}
detailed_placement
$feed setDoNotTouch 1
clock_tree_synthesis -clk_nets [list clock_sram_feed] -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUF)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
unset ::clock_tree_built

# ----------------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------------

# A buffer's size and threshold trim its macro's lead toward the target.
set sizes {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f} {
  foreach vt {R L SL} {
    lappend sizes ${size}_ASAP7_75t_$vt
  }
}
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
