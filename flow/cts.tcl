# ============================================================================
# cts.tcl : clock tree, early SRAM clocks and repair
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/2_place.odb
source constraints/flow.sdc
source flow/layers.tcl

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a clock gate of its own. The gates are
# left out of the tree and hung back on it afterwards at a point that clocks
# the SRAM pins early, so the macros' 50 ps of hold is met without thousands
# of hold buffers. The tree builder would otherwise balance them with the
# registers, or put them on a macro tree of their own.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
      error "SRAM clocks: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    $net setSigType CLOCK
    lappend sram_clocks [list $iterm $gate]
    [$gate findITerm CLK] disconnect
  }
}
puts "Clock tree: [llength $sram_clocks] SRAM clock gates held apart"

# The register behind a gate's enable, through any buffers and inverters.
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "SRAM clocks: no register behind the enable of [$gate getName]"
}

# Each gate and its enable register go beside the clock pin before the tree
# is built, so that the register is clocked by a leaf near the gate. The
# gate drives the 25 fF pin over a few microns: ICGx4 keeps the slew there
# well inside the 227 ps of the macro views at SS, and takes about 38 ps at
# FF, which the tap choice counts.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach entry $sram_clocks {
  lassign $entry iterm gate
  lassign [$iterm getAvgXY] found x y
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set register [enable_register $gate]
  $register setLocation $x $y
  $register setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Trunk to the region taps
# ----------------------------------------------------------------------------

source flow/clock_trunk.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Region subtrees
# ----------------------------------------------------------------------------

# Each register gate's output gets a tree of its own first, and each tap's
# tree is built after them, so that it counts the time behind the gates
# and clocks them early by that much. Built in one call, the gated groups
# came out 100 to 150 ps after the free registers of the same tap. The
# trunk above the taps is left as built. Clock wires are estimated on M5,
# where the subtrees are routed, in place of the platform's mean of all
# layers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend gated_nets [$gated getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $gated_nets -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUF)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUF)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/region_balance.tcl
source flow/gate_pair.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the tree
# ----------------------------------------------------------------------------

source flow/sram_clocks.tcl

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree, so half of the links
# joined flops on different leaves, most of them behind different clock
# gates, and each took hold cells. Each chain keeps its flops and is
# stitched again leaf by leaf. From one leaf it moves on to the nearest leaf
# that is clocked no later, where one is near, since a link into a later
# leaf needs hold cells.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set run_dir  $::env(RUN_DIR)

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set chain_members [dict create]
set chain_file [open $run_dir/2_scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[string match #* $line] || [llength $line] < 3} continue
  dict lappend chain_members [lindex $line 0] [dict get $scan_flops [lindex $line 2]]
}
close $chain_file

# Chain ends: the net behind the scan_in port's buffers and inverter pairs,
# and the input of the buffers that serve scan_out alone. The last flop's
# output can also feed logic through a buffer or inverter, which must stay,
# so an inverter makes up for one left behind.
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        return $net
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        set step [regexp {^(INV|CKINV)} $master]
      }
    }
    set net $next
    if {$next ne "NULL"} {
      set inverted [expr {$inverted ^ $step}]
    }
  }
  error "scan chains: no scan input behind scan_in\[$chain\]"
}

proc chain_tail {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set steps {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chains: no scan flop ahead of scan_out\[$chain\]"
    }
    set inst [$driver getInst]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    lappend steps [list $inst $loads]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} break
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "scan chains: [$inst getName] ahead of scan_out\[$chain\]"
    }
    set net [[$inst findITerm A] getNet]
  }

  # The pin to move, and whether the shared part ahead of it inverts
  set index 0
  foreach step $steps {
    if {[lindex $step 1] > 1} break
    incr index
  }
  set inverted 0
  foreach step [lrange $steps $index end] {
    set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [[[lindex $step 0] getMaster] getName]]}]
  }
  list [[lindex $steps [expr {$index - 1}] 0] findITerm A] $inverted
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes buffers and inverters that drive nothing, up their input nets.
proc drop_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Nearest-neighbour order of one leaf's flops from a point
proc leaf_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [centre $flop] x y
  }
  return $order
}

# A leaf clocked later than the last one costs as much as 4 um of wire for
# each ps past 2 ps.
set later_weight 4.0
set later_allowed 2.0

# The first and last flops of a chain face scan_in and scan_out, so they
# count as port registers. The last flop of each chain is exchanged for one
# on a leaf within 10 ps of the mean arrival at both corners, nearest
# scan_out. Flops that load an SRAM clock gate's enable stand beside their
# macro, far from the edge, and no chain ends on a synchronizer.
set port_window 10.0

set leaf_arrival [dict create]
set arrival_sum {slow 0.0 fast 0.0}
set arrival_count 0
dict for {chain flops} $chain_members {
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_arrival $leaf]} {
      foreach corner {slow fast} {
        dict set leaf_arrival $leaf $corner [rising_arrival "[$flop getName]/CLK" $corner]
      }
    }
    foreach corner {slow fast} {
      dict set arrival_sum $corner [expr {[dict get $arrival_sum $corner] + [dict get $leaf_arrival $leaf $corner]}]
    }
    incr arrival_count
  }
}
set mean_arrival [dict map {corner sum} $arrival_sum {expr {$sum / $arrival_count}}]
puts [format "Scan chains: mean clock arrival %.1f ps at the slow corner and %.1f ps at the fast one" \
  [dict get $mean_arrival slow] [dict get $mean_arrival fast]]

proc leaf_offset {leaf} {
  global leaf_arrival mean_arrival
  set offset 0.0
  foreach corner {slow fast} {
    set offset [expr {max($offset, abs([dict get $leaf_arrival $leaf $corner] - [dict get $mean_arrival $corner]))}]
  }
  return $offset
}

proc near_mean {leaf} {
  global port_window
  expr {[leaf_offset $leaf] <= $port_window}
}

proc chain_end_allowed {flop} {
  set name [$flop getName]
  expr {![string match *gate_enable* $name] && ![string match *sync* $name]}
}

set old_nets {}
set chain_order [dict create]
dict for {chain flops} $chain_members {
  set chain_leaves [dict create]
  foreach flop $flops {
    dict lappend chain_leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Last flop: the one nearest scan_out among those near the mean arrival,
  # else the one nearest the mean arrival.
  set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set out_x [$out_box xMin]
  set out_y [$out_box yMin]
  set last ""
  set last_cost inf
  dict for {leaf members} $chain_leaves {
    foreach flop $members {
      lassign [centre $flop] flop_x flop_y
      set cost [expr {abs($flop_x - $out_x) + abs($flop_y - $out_y)}]
      if {![near_mean $leaf]} {
        set cost [expr {1e12 + [leaf_offset $leaf]}]
      }
      if {![chain_end_allowed $flop]} {
        set cost [expr {2e12 + $cost}]
      }
      if {$cost < $last_cost} {
        set last $flop
        set last_leaf $leaf
        set last_cost $cost
      }
    }
  }
  set members [lsearch -all -inline -not -exact [dict get $chain_leaves $last_leaf] $last]
  if {[llength $members]} {
    dict set chain_leaves $last_leaf $members
  } else {
    dict unset chain_leaves $last_leaf
  }

  set head [chain_head $block $chain]
  set head_driver [$head getFirstOutput]
  lassign [centre [$head_driver getInst]] x y
  set arrival ""
  set order {}
  while {[dict size $chain_leaves]} {
    set best ""
    set best_cost inf
    set first_near 0
    if {$arrival eq ""} {
      dict for {leaf members} $chain_leaves {
        set first_near [expr {$first_near || [near_mean $leaf]}]
      }
    }
    dict for {leaf members} $chain_leaves {
      if {$first_near && ![near_mean $leaf]} continue
      set distance inf
      foreach flop $members {
        lassign [centre $flop] flop_x flop_y
        set distance [expr {min($distance, abs($flop_x - $x) + abs($flop_y - $y))}]
      }
      set cost [expr {double($distance) / $dbu}]
      if {$arrival ne ""} {
        set later [expr {[dict get $leaf_arrival $leaf fast] - $arrival - $later_allowed}]
        set cost [expr {$cost + $later_weight * max(0.0, $later)}]
      }
      if {$cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set members [leaf_order [dict get $chain_leaves $best] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
    set arrival [dict get $leaf_arrival $best fast]
    dict unset chain_leaves $best
  }
  lappend order $last
  dict set chain_order $chain [list $head $order]

  foreach flop $flops {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
}

set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set link_count 0

# The chains' flops are read from the placement stage's order, and the new
# order goes to a file of its own, so a rerun of this stage on a used build
# starts from the same chains.
set report [open $run_dir/scan_chains.txt w]
puts $report "# chain position instance x y (database units)"
dict for {chain entry} $chain_order {
  lassign $entry previous order
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_leaf_[incr link_count]"]
      [$flop findITerm QN] connect $previous
    }
    puts $report "$chain $position [string map {\\ {}} [$flop getName]] [join [centre $flop]]"
    incr position
  }

  lassign [chain_tail $block $chain] tail inverted
  set kept [[$tail getInst] isDoNotTouch]
  [$tail getInst] setDoNotTouch 0
  lappend old_nets [$tail getNet]
  $tail disconnect
  [$tail getInst] setLocation {*}[centre [lindex $order end]]
  [$tail getInst] setPlacementStatus PLACED
  if {$inverted} {
    set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$chain]
    set net [odb::dbNet_create $block scan_out_inverted_$chain]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[centre [lindex $order end]]
    $inverter setPlacementStatus PLACED
    set previous $net
  }
  $tail connect $previous
  [$tail getInst] setDoNotTouch $kept
}
close $report

foreach net [lsort -unique $old_nets] {
  drop_unloaded $net
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Gated branches and port registers near the mean arrival
# ----------------------------------------------------------------------------

source flow/gate_balance.tcl
source flow/port_clocks.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_design_area
write_db  $run_dir/3_cts.odb
write_def $run_dir/3_cts.def
