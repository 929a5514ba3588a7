# ============================================================================
# port_clocks.tcl : port registers on clock leaves of their own
# ============================================================================

# Sign-off times every port from the register nearest the mean clock arrival
# and limits the port registers' spread around that mean. Shared with other
# registers, a port register could stand anywhere within 25 ps of the mean,
# and the hold cells on its input followed it a whole cell at a time. So the
# port registers are taken off their leaves after the tree is built, and each
# group of them nearby gets a leaf buffer of its own, hung on a tree net and
# sized so that the group's arrival stays within 5 ps of the mean at both
# corners. On the routed extraction (port_clock_stage route) the leaf buffers
# are only sized again, and the round reroutes their nets.
if {![info exists port_clock_stage]} {
  set port_clock_stage tree
}
set may_grow [expr {[info exists clock_cells_may_grow] && $clock_cells_may_grow}]
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set port_window  5.0
set group_reach  [expr {round(12.0 * $dbu)}]
set group_size   16
set leaf_masters {}
foreach vt {R L SL} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
    lappend leaf_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }
}

# A delay stage drives one pin, so the delay cells serve it too
set delay_masters [list [lindex $leaf_masters 0]]
foreach vt {R L} {
  foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend delay_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }
}
foreach vt {L SL} {
  lappend delay_masters [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
}

proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_name {iterm} {
  return "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc register_means {} {
  global mean
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    dict set mean $corner [mean_clock_arrival clk $corner]
  }
}

# Offsets of a group's registers from its aim, lowest and highest, at each
# corner
proc group_offsets {group} {
  global mean groups
  set result {}
  foreach corner {slow fast} {
    set low inf
    set high -inf
    set aim [expr {[dict get $mean $corner] + [dict get $groups $group aim $corner]}]
    foreach iterm [dict get $groups $group registers] {
      set arrival [rising_arrival [pin_name $iterm] $corner]
      if {$arrival eq ""} continue
      set offset [expr {$arrival - $aim}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    lappend result $low $high
  }
  return $result
}

proc group_error {offsets} {
  set worst 0.0
  foreach value $offsets {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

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
  if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"
      && ![[$register getMaster] isBlock] && ![string match spare_* [$register getName]]} {
    lappend port_registers $register
  }
}
set port_registers [lsort -unique $port_registers]

# Port registers aim at the mean. The last routed round has the registers
# behind the inputs clocked 3 ps early at the fast corner, inside the window
# (port_input_aim): an input path's hold at FF sets the delay cells on it,
# and each ps of them costs about 2 ps of setup at SS. Clocked 3 ps late at
# the slow corner as well, they gave the slow timing view an input hold
# arc 1.2 ps over the hint inputs' budget.
set input_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set input_registers [string map {\\ {}} [get_full_name $cell]] 1
}
if {![info exists port_input_aim]} {
  set port_input_aim {slow 0.0 fast 0.0}
}
set input_aim  $port_input_aim
set output_aim {slow 0.0 fast 0.0}
set port_aim   1.5

proc group_aim {registers} {
  global input_registers input_aim output_aim
  foreach iterm $registers {
    if {[dict exists $input_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
      return $input_aim
    }
  }
  return $output_aim
}

# ----------------------------------------------------------------------------
# Leaves of their own
# ----------------------------------------------------------------------------

# Tree nets above a leaf, nearest first, up to and including a clock gate's
# output or the last buffer below the root.
proc tree_taps {net} {
  set taps {}
  while {$net ne "NULL" && [llength $taps] < 5} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend taps [$net getName]
      break
    }
    if {![string match BUF* $master]} break
    lappend taps [$net getName]
    set net [[$inst findITerm A] getNet]
  }
  return $taps
}

if {$port_clock_stage eq "tree"} {
  estimate_parasitics -placement
  set groups [dict create]
  set by_domain [dict create]
  foreach register $port_registers {
    set clock_pin [$register findITerm CLK]
    set taps [tree_taps [$clock_pin getNet]]
    set kind [expr {[dict exists $input_registers [string map {\\ {}} [$register getName]]] ? "input" : "output"}]
    dict lappend by_domain [list [lindex $taps end] $kind] [list $register $taps]
  }

  # Groups of nearby registers under one gate or the root
  set index 0
  dict for {domain entries} $by_domain {
    set entries [lsort -command {apply {{a b} {
      set box_a [[lindex $a 0] getLocation]
      set box_b [[lindex $b 0] getLocation]
      expr {[lindex $box_a 0] - [lindex $box_b 0]}
    }}} $entries]
    while {[llength $entries]} {
      lassign [[lindex $entries 0 0] getLocation] seed_x seed_y
      set members {}
      set rest {}
      foreach entry $entries {
        lassign [[lindex $entry 0] getLocation] x y
        if {[llength $members] < $group_size && abs($x - $seed_x) <= $group_reach
            && abs($y - $seed_y) <= $group_reach} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest

      set name port_leaf_$index
      set buffer [odb::dbInst_create $block [lindex $leaf_masters 2] $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set registers {}
      set taps {}
      set old_nets {}
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        lassign $entry register register_taps
        set clock_pin [$register findITerm CLK]
        lappend old_nets [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        lappend registers $clock_pin
        lassign [$clock_pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        foreach tap [lrange $register_taps 1 end] {
          if {$tap ni $taps} {
            lappend taps $tap
          }
        }
      }
      if {![llength $taps]} {
        set taps [list [lindex [lindex $members 0 1] 0]]
      }

      # The old leaves come last, for groups that end early
      foreach entry $members {
        set leaf [lindex $entry 1 0]
        if {$leaf ni $taps} {
          lappend taps $leaf
        }
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$block findNet [lindex $taps 0]]
      dict set groups $name [dict create buffer $buffer delay "" registers $registers taps $taps tried {} \
        aim [group_aim $registers]]
      incr index

      # Leaf buffers left without loads go
      foreach old [lsort -unique $old_nets] {
        set loaded 0
        foreach iterm [$old getITerms] {
          incr loaded [$iterm isInputSignal]
        }
        set driver [$old getFirstOutput]
        if {!$loaded && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set inst [$driver getInst]
          $inst setDoNotTouch 0
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $old
        }
      }
    }
  }

  # Tree buffers that drive nothing now go too
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} continue
      set loaded 0
      foreach iterm [$output getITerms] {
        incr loaded [$iterm isInputSignal]
      }
      if {$loaded} continue
      foreach group [dict keys $groups] {
        dict set groups $group taps [lsearch -all -inline -not -exact [dict get $groups $group taps] [$output getName]]
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Port clocks: [llength $port_registers] port registers on [dict size $groups] leaves of their own"
} else {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^port_leaf_[0-9]+$} [$inst getName]]} continue
    $inst setDoNotTouch 0
    set registers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers $iterm
      }
    }
    set delay [$block findInst [$inst getName]_delay]
    if {$delay ne "NULL"} {
      $delay setDoNotTouch 0
    } else {
      set delay ""
    }
    # In the first routed round a late leaf may also take a tap higher up
    set head [expr {$delay ne "" ? $delay : $inst}]
    set taps [list [[[$inst findITerm A] getNet] getName]]
    if {$may_grow} {
      set taps [lrange [tree_taps [[$head findITerm A] getNet]] 1 end]
    }
    dict set groups [$inst getName] [dict create buffer $inst delay $delay registers $registers \
      taps $taps tried {} aim [group_aim $registers]]
  }
}

# ----------------------------------------------------------------------------
# Tap and size of each leaf
# ----------------------------------------------------------------------------

# A size is tried in place, since the parasitics hold. A new tap needs fresh
# estimates, so taps change once a round for every group still outside the
# window, to the tap whose own arrival moves the group nearest the mean.
# Best size of one buffer of a group, tried in place
proc size_buffer {group buffer masters} {
  set best_master [$buffer getMaster]
  set best_offsets [group_offsets $group]
  foreach master $masters {
    if {$master eq $best_master} continue
    $buffer swapMaster $master
    set offsets [group_offsets $group]
    if {[group_error $offsets] < [group_error $best_offsets]} {
      set best_master $master
      set best_offsets $offsets
    }
  }
  $buffer swapMaster $best_master
  return $best_offsets
}

set rounds [expr {$port_clock_stage eq "tree" ? 5 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  register_means
  set outside 0
  set moved 0
  dict for {group entry} $groups {
    set buffer [dict get $entry buffer]
    set offsets [group_offsets $group]
    if {[group_error $offsets] > $port_aim} {
      set offsets [size_buffer $group $buffer $leaf_masters]
    }
    if {[group_error $offsets] > $port_aim && [dict get $entry delay] ne ""} {
      set offsets [size_buffer $group [dict get $entry delay] $delay_masters]
    }
    dict set groups $group offsets $offsets
    if {[group_error $offsets] <= $port_aim} continue
    incr outside
    if {$round == $rounds && ($port_clock_stage eq "tree" || ([dict get $entry delay] ne "" && !$may_grow))} continue

    # Next tap: the one whose arrival makes up the group's mean offset
    set head [expr {[dict get $entry delay] ne "" ? [dict get $entry delay] : $buffer}]
    set input [$head findITerm A]
    set now [$input getNet]
    set shift_slow [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
    set shift_fast [expr {([lindex $offsets 2] + [lindex $offsets 3]) / 2.0}]
    set now_slow [rising_arrival [pin_name $input] slow]
    set now_fast [rising_arrival [pin_name $input] fast]
    set best_tap $now
    set best_cost [expr {max(abs($shift_slow), abs($shift_fast))}]
    foreach tap_name [expr {$port_clock_stage eq "tree" || $may_grow ? [dict get $entry taps] : {}}] {
      set tap [$block findNet $tap_name]
      if {$tap eq "NULL" || $tap eq $now || $tap_name in [dict get $entry tried]} continue
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL"} continue
      set tap_slow [rising_arrival [pin_name $driver] slow]
      set tap_fast [rising_arrival [pin_name $driver] fast]
      if {$tap_slow eq "" || $tap_fast eq ""} continue
      set cost [expr {max(abs($shift_slow + $tap_slow - $now_slow), abs($shift_fast + $tap_fast - $now_fast))}]
      if {$cost < $best_cost} {
        set best_tap $tap
        set best_cost $cost
      }
    }

    # A leaf still late on its fastest cells speeds up the tree buffer that
    # drives its tap, in the first routed round: the tree stage sized that
    # buffer for the leaves it had, and on the routed extraction a hint leaf
    # stood at +18 ps behind an overloaded BUFx6f.
    if {$best_tap eq $now && $port_clock_stage ne "tree" && $may_grow && $shift_slow + $shift_fast > 2.0 * $port_window} {
      set driver [$now getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
        set tree_buffer [$driver getInst]
        set kept [$tree_buffer isDoNotTouch]
        $tree_buffer setDoNotTouch 0
        set best_master [$tree_buffer getMaster]
        set best_error [group_error $offsets]
        foreach size {BUFx6f BUFx8 BUFx12f BUFx16f} {
          foreach vt {L SL} {
            set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
            $tree_buffer swapMaster $master
            set error [group_error [group_offsets $group]]
            if {$error < $best_error - 0.5} {
              set best_master $master
              set best_error $error
            }
          }
        }
        $tree_buffer swapMaster $best_master
        $tree_buffer setDoNotTouch $kept
        dict set groups $group offsets [group_offsets $group]
        incr moved
      }
    }
    if {$best_tap ne $now} {
      dict set groups $group tried [concat [dict get $groups $group tried] [list [$now getName]]]
      $input disconnect
      $input connect $best_tap
      incr moved
    } elseif {$shift_slow + $shift_fast < -$port_window && [dict get $entry delay] eq ""
              && ($port_clock_stage eq "tree" || $may_grow)} {

      # Early with no later tap: a delay stage ahead of the leaf buffer
      set delay [odb::dbInst_create $block [lindex $leaf_masters 0] ${group}_delay]
      set net [odb::dbNet_create $block ${group}_delay]
      $net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $now
      [$delay findITerm Y] connect $net
      $input connect $net
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      dict set groups $group delay $delay
      incr moved
    }
  }
  puts [format "Port clocks: round %d, mean %.1f ps slow and %.1f ps fast, %d of %d leaves over %.1f ps from their aim, %d changed" \
    $round [dict get $mean slow] [dict get $mean fast] $outside [dict size $groups] $port_aim $moved]
  if {!$moved || $port_clock_stage ne "tree"} break
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The repairs leave the leaf buffers and their nets alone
set spread {inf -inf inf -inf}
dict for {group entry} $groups {
  set buffer [dict get $entry buffer]
  foreach inst [list $buffer [dict get $entry delay]] {
    if {$inst ne ""} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  lassign [dict get $entry offsets] slow_low slow_high fast_low fast_high
  set slow_aim [dict get $entry aim slow]
  set fast_aim [dict get $entry aim fast]
  set slow_low  [expr {$slow_low + $slow_aim}]
  set slow_high [expr {$slow_high + $slow_aim}]
  set fast_low  [expr {$fast_low + $fast_aim}]
  set fast_high [expr {$fast_high + $fast_aim}]
  set spread [list [expr {min([lindex $spread 0], $slow_low)}] [expr {max([lindex $spread 1], $slow_high)}] \
    [expr {min([lindex $spread 2], $fast_low)}] [expr {max([lindex $spread 3], $fast_high)}]]
  puts [format "Port clocks: %-14s %-22s %2d registers, aim %+4.1f %+4.1f, slow %+6.1f %+6.1f, fast %+6.1f %+6.1f ps" $group \
    [[$buffer getMaster] getName] [llength [dict get $entry registers]] $slow_aim $fast_aim $slow_low $slow_high $fast_low $fast_high]
}
puts [format "Port clocks: %s stage, port registers %+.1f to %+.1f ps from the mean at the slow corner, %+.1f to %+.1f ps at the fast one" \
  $port_clock_stage {*}$spread]
