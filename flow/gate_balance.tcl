# ============================================================================
# gate_balance.tcl : gated branches brought to the mean arrival
# ============================================================================

# The tree builder balances the branches behind clock gates against the
# free ones coarsely. A gated group that ends 10 to 18 ps early at the slow
# corner gives every path into it that much less setup time (the clustering
# dividers in the first spared layout). Each gate of the registers whose
# registers' mean arrival lies more than 5 ps before the mean gets a delay
# buffer ahead of its clock pin, and each late gate a faster threshold,
# whichever leaves the group nearest the mean at both corners. SRAM clock
# gates are left as sram_clocks.tcl hung them.
if {![info exists gate_balance_stage]} {
  set gate_balance_stage tree
}
set balance_window 5.0
set balance_sample 24
set balance_masters {}
foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
              BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L} {
  lappend balance_masters [[ord::get_db] findMaster $name]
}
set block [ord::get_db_block]

proc balance_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean offset of a gate's sampled registers at each corner
proc gate_offsets {gate} {
  global balance_gates balance_mean
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach pin [dict get $balance_gates $gate pins] {
      set arrival [balance_arrival $pin $corner]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend result [expr {$count ? $sum / $count - [dict get $balance_mean $corner] : 0.0}]
  }
  return $result
}

proc offset_error {offsets} {
  expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}
}

# ----------------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------------

set balance_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set pins {}
  set nets [list $output]
  set macro 0
  while {[llength $nets] && [llength $pins] < $balance_sample} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        set macro 1
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [llength $pins] < $balance_sample} {
        lappend pins "[string map {[ \\[ ] \\]} [$sink getName]]/CLK"
      }
    }
  }
  if {!$macro && [llength $pins]} {
    dict set balance_gates $inst [dict create pins $pins]
  }
}

set ::clock_tree_built 1
set balance_mean [dict create]
foreach corner {slow fast} {
  dict set balance_mean $corner [mean_clock_arrival clk $corner]
}

# ----------------------------------------------------------------------------
# Early gates: a delay buffer; late gates: a faster threshold
# ----------------------------------------------------------------------------

# The gate's threshold that leaves its registers nearest the mean
proc swap_faster {gate} {
  global swapped
  set original [$gate getMaster]
  set best $original
  set best_error [offset_error [gate_offsets $gate]]
  regexp {^(.*)_ASAP7_75t_} [$best getName] -> base
  foreach vt {R L SL} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} continue
    $gate swapMaster $master
    set error [offset_error [gate_offsets $gate]]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $gate swapMaster $best
  incr swapped [expr {$best ne $original}]
}

set raised 0
set delayed {}
set swapped 0
set index 0
while {[$block findInst gate_balance_$index] ne "NULL"} {
  incr index
}
dict for {gate entry} $balance_gates {
  lassign [gate_offsets $gate] slow fast
  dict set balance_gates $gate before [list $slow $fast]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match gate_balance_* [[$driver getInst] getName]]} {

    # On the routed extraction a delay buffer is only sized again
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
    if {[offset_error [list $slow $fast]] > $balance_window} {
      set best [$buffer getMaster]
      set best_error [offset_error [list $slow $fast]]
      foreach master $balance_masters {
        $buffer swapMaster $master
        set error [offset_error [gate_offsets $gate]]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      $buffer swapMaster $best
    }
    $buffer setDoNotTouch 1
    continue
  }
  # A buffer added on the routed extraction has no wires to be timed by, so
  # it is added at the tree stage, or in a routed round that a later round
  # follows to size it (clock_cells_may_grow).
  # A gate still late on the fastest threshold is taken one level up the
  # tree, through a delay buffer sized below.
  set tap ""
  if {$slow + $fast > 2.0 * $balance_window && ![$gate isDoNotTouch] && $gate_balance_stage eq "tree"} {
    swap_faster $gate
    lassign [gate_offsets $gate] slow fast
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$slow + $fast > 2.0 * $balance_window && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![string match clock_trunk_* [[$driver getInst] getName]]} {
      set tap [[[$driver getInst] findITerm A] getNet]
      incr raised
    }
  } elseif {$slow + $fast < -2.0 * $balance_window && ![$gate isDoNotTouch]
            && ($gate_balance_stage eq "tree" || ([info exists clock_cells_may_grow] && $clock_cells_may_grow))} {
    set tap [[$gate findITerm CLK] getNet]
  }
  if {$tap ne ""} {
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block [lindex $balance_masters 0] gate_balance_$index]
    set net [odb::dbNet_create $block gate_balance_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    lappend delayed [list $gate $buffer]
    incr index
  } elseif {$slow + $fast > 2.0 * $balance_window && ![$gate isDoNotTouch]} {
    swap_faster $gate
  }
}

if {[llength $delayed] && $gate_balance_stage eq "tree"} {
  detailed_placement
  estimate_parasitics -placement
  foreach entry $delayed {
    lassign $entry gate buffer
    set best [$buffer getMaster]
    set best_error [offset_error [gate_offsets $gate]]
    foreach master $balance_masters {
      $buffer swapMaster $master
      set error [offset_error [gate_offsets $gate]]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $buffer swapMaster $best
    $buffer setDoNotTouch 1
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  dict set balance_mean $corner [mean_clock_arrival clk $corner]
}
dict for {gate entry} $balance_gates {
  lassign [dict get $entry before] slow_before fast_before
  lassign [gate_offsets $gate] slow fast
  puts [format "Gate balance: %-60s %-20s slow %+6.1f -> %+6.1f, fast %+6.1f -> %+6.1f ps" [$gate getName] \
    [[$gate getMaster] getName] $slow_before $slow $fast_before $fast]
}
puts [format "Gate balance: %d gates, %d delayed (%d of them a level up), %d on a faster threshold; mean %.1f ps slow and %.1f ps fast" \
  [dict size $balance_gates] [llength $delayed] $raised $swapped [dict get $balance_mean slow] [dict get $balance_mean fast]]
