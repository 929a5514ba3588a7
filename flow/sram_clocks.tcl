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

set ::clock_tree_built 1
set register_fast [mean_clock_arrival clk fast]
set register_slow [mean_clock_arrival clk slow]
unset ::clock_tree_built

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# a tree net ahead of the registers. Of the nearest such nets, the one that
# clocks the SRAM closest to 55 ps ahead at the fast corner is kept (about
# 90 ps at the slow one), so the macros' 50 ps of hold is met without
# padding while the paths into them keep their budget.
set target     55.0
set tap_least  40.0
set tap_most   220.0
set tries      12

# Tree nets driven by buffers, with their drivers' place and lead. Each feeds
# one SRAM buffer at most, so that one choice does not move another.
set taps {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [rising_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" fast]
  if {$arrival eq ""} {
    continue
  }
  set ahead [expr {$register_fast - $arrival}]
  if {$ahead >= $tap_least && $ahead <= $tap_most} {
    lappend taps [list $net {*}[lrange [$driver getAvgXY] 1 2] $ahead]
  }
}
puts "SRAM clocks: [llength $taps] tree nets between $tap_least and $tap_most ps ahead at the fast corner"
if {![llength $taps]} {
  error "SRAM clocks: no tree net runs $tap_least ps ahead of the registers"
}

# Clock pins grouped by macro.
set by_macro [dict create]
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  dict lappend by_macro [[$iterm getInst] getName] $iterm
}

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index  0
dict for {macro iterms} $by_macro {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set inst [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
  set net  [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin "$macro/[[[lindex $iterms 0] getMTerm] getName]"

  set near [lsort -real -index 0 [lmap tap $taps {
    lassign $tap tap_net tap_x tap_y tap_ahead
    if {$tap_ahead < $target} {
      continue
    }
    list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap_net
  }]]
  set best ""
  foreach candidate [lrange $near 0 [expr {$tries - 1}]] {
    set tap_net [lindex $candidate 1]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $tap_net
    estimate_parasitics -placement
    set miss [expr {abs($register_fast - [rising_arrival $pin fast] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $tap_net
      set best_miss $miss
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $best
  set taps [lsearch -all -inline -not -index 0 $taps $best]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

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
