# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and chain sizes
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set total [llength $flops]
if {$chains == 0 || $total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# Chain k holds floor or ceiling of total / chains flops
set sizes {}
for {set k 0} {$k < $chains} {incr k} {
  lappend sizes [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Regions of equal count
# ----------------------------------------------------------------------------

# Columns by x, each cut into cells by y, so that every cell holds exactly
# one chain's share of the flops.
set columns [expr {int(ceil(sqrt($chains)))}]
set per_column [expr {($chains + $columns - 1) / $columns}]
set regions {}
set sorted [lsort -integer -index 1 $flops]
set first 0
for {set column 0} {$column < $columns} {incr column} {
  set chain_list [lrange $sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  if {[llength $chain_list] == 0} break
  set column_size [tcl::mathop::+ {*}$chain_list]
  set members [lsort -integer -index 2 [lrange $sorted $first [expr {$first + $column_size - 1}]]]
  incr first $column_size
  set start 0
  foreach size $chain_list {
    lappend regions [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# ----------------------------------------------------------------------------
# Order inside a region
# ----------------------------------------------------------------------------

# Up the left half and down the right half in bands, alternating direction,
# so that a chain starts and ends near the south edge with its test pins.
set band [expr {5 * $dbu}]
proc serpentine {members band upward} {
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $band}] $member
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set rightward $upward
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Falling-edge flops go to the head of their chain, so that each is read by
# the next rising edge rather than passing its bit on in the same cycle.
set ordered {}
foreach members $regions {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set chain [concat \
    [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $by_x $half end] $band 0]]
  set falling {}
  set rising  {}
  foreach member $chain {
    if {[string match SDFL* [[[lindex $member 0] getMaster] getName]]} {
      lappend falling $member
    } else {
      lappend rising $member
    }
  }
  lappend ordered [concat $falling $rising]
}

# Regions go to the chains in x order of their first flop against the x
# order of the chains' scan_in pins, where these are placed already.
set region_order {}
set index 0
foreach chain $ordered {
  lappend region_order [list $index [lindex $chain 0 1]]
  incr index
}
set region_order [lsort -integer -index 1 $region_order]

set pin_order {}
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set x $k
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set x [[$bterm getBBox] xMin]
  }
  lappend pin_order [list $k $x]
}
set pin_order [lsort -integer -index 1 $pin_order]

set chain_region [dict create]
foreach pin $pin_order region $region_order {
  dict set chain_region [lindex $pin 0] [lindex $region 0]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set run_dir $::env(RUN_DIR)
set report  [open $run_dir/2_scan_chains.txt w]
puts $report "# chain position instance x y (database units)"

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set link_count 0
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $ordered [dict get $chain_region $k]]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]

  set position 0
  foreach member $chain {
    lassign $member flop x y
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous

    set out [$flop findITerm QN]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_stitch_[incr link_count]"]
      $out connect $previous
    }
    puts $report "$k $position [string map {\\ {}} [$flop getName]] $x $y"
    incr position
  }

  # The constant driver of scan_out gives way to a buffer from the last QN
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr driving
      }
    }
    if {$driving == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [lindex $chain end 1] [lindex $chain end 2]
  $buffer setPlacementStatus PLACED
}
close $report

if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

set lengths [lsort -integer -unique $sizes]
puts "scan_stitch: $total scan flops in $chains chains of [join $lengths { or }], order in $run_dir/2_scan_chains.txt"
