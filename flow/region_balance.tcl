# ============================================================================
# region_balance.tcl : region subtrees padded to one delay from their taps
# ============================================================================

# The tree builder balances each tap's subtree within itself, but not one
# subtree against another: a region of 500 registers ends one or two levels
# above one of 7,000. Each subtree's mean register arrival from its tap is
# measured at both corners, and every subtree gets a chain of buffers
# between its tap cell and its loads, sized for the least error at either
# corner against one fixed delay (REGION_DELAY, slow and fast). The taps
# are equal by construction, so the mean arrival then follows the trunk and
# this delay, whatever the placement gave the deepest subtree.
set block [ord::get_db_block]
set pad_sample 96
set pad_masters {}
foreach name {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
              BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
  lappend pad_masters [[ord::get_db] findMaster $name]
}

proc pad_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "region balance: no arrival at $pin"
}

proc pin_text {iterm} {
  return "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through buffers and gates, evenly sampled
proc subtree_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match BUF* $master] || [string match ICG* $master]} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
          lappend next [[$inst findITerm $output] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [pin_text $iterm]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc sample {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set chosen {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend chosen [lindex $pins $index]
  }
  return $chosen
}

# Mean subtree delay from the tap cell's output at each corner
proc subtree_delay {region} {
  global region_taps
  set tap_pin [dict get $region_taps $region tap_pin]
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin [dict get $region_taps $region pins] {
      set sum [expr {$sum + [pad_arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength [dict get $region_taps $region pins]]}]
    lappend result [expr {$mean - [pad_arrival $tap_pin $corner]}]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Subtree delays
# ----------------------------------------------------------------------------

set region_taps [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_trunk_([a-z]+)_([0-9]+)$} [$inst getName] -> region index]} continue
  set net [[$inst findITerm Y] getNet]
  set is_tap 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
      set is_tap 0
    }
  }
  if {!$is_tap} continue
  dict set region_taps $region [dict create cell $inst net $net tap_pin "[$inst getName]/Y" \
    pins [sample [subtree_registers $net] $pad_sample]]
}

estimate_parasitics -placement
set deepest $::env(REGION_DELAY)
dict for {region entry} $region_taps {
  set delays [subtree_delay $region]
  dict set region_taps $region before $delays
  if {[lindex $delays 0] > [lindex $deepest 0] + 5.0} {
    puts [format "Region balance: %s subtree %.1f ps at the slow corner, over the %.1f ps aimed at" \
      $region [lindex $delays 0] [lindex $deepest 0]]
  }
}

proc pad_error {region} {
  global deepest
  lassign [subtree_delay $region] slow fast
  expr {max(abs($slow - [lindex $deepest 0]), abs($fast - [lindex $deepest 1]))}
}

# ----------------------------------------------------------------------------
# Padding chains
# ----------------------------------------------------------------------------

# Stages are added while they bring the subtree nearer the deepest, then
# each stage is sized in turn.
set pad_count 0
dict for {region entry} $region_taps {
  set tap_net [dict get $entry net]
  set tap_cell [dict get $entry cell]
  set location [$tap_cell getLocation]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set error [pad_error $region]
  set stages {}
  set last_net $tap_net
  while {[llength $stages] < 8} {
    set name clock_pad_${region}_[llength $stages]
    set buffer [odb::dbInst_create $block [lindex $pad_masters 5] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
    }
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set trial inf
    foreach master $pad_masters {
      $buffer swapMaster $master
      set master_error [pad_error $region]
      if {$master_error < $trial} {
        set trial $master_error
        set best $master
      }
    }
    $buffer swapMaster $best
    if {$trial >= $error} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set error $trial
    lappend stages $buffer
    set last_net $net
  }
  foreach buffer $stages {
    set best [$buffer getMaster]
    foreach master $pad_masters {
      $buffer swapMaster $master
      set trial [pad_error $region]
      if {$trial < $error} {
        set error $trial
        set best $master
      }
    }
    $buffer swapMaster $best
    $buffer setDoNotTouch 1
  }
  incr pad_count [llength $stages]
  dict set region_taps $region stages [llength $stages]
}
if {$pad_count} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

dict for {region entry} $region_taps {
  lassign [dict get $entry before] slow_before fast_before
  lassign [subtree_delay $region] slow fast
  puts [format "Region balance: %-6s %5d sampled, %d stages, slow %6.1f -> %6.1f, fast %6.1f -> %6.1f ps from the tap" \
    $region [llength [dict get $entry pins]] [dict get $entry stages] $slow_before $slow $fast_before $fast]
}
puts [format "Region balance: subtrees aimed at %.1f ps slow and %.1f ps fast from the tap, %d padding cells" {*}$deepest $pad_count]
