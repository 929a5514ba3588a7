# ============================================================================
# spares.tcl : spare cell clusters on a grid over the rows
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set run_dir $::env(RUN_DIR)

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Each cluster stands on two rows, kind and cell in order along each row,
# with the tie cells in the middle so that the low net stays short. Gates
# and flops are LVT at x1 and the buffer x4, so that a spare put into a
# cone costs about what the cell it stands in for would.
set cluster_rows {
  {flop0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 tielo0 TIELOx1 inv0 INVx1 aoi0 AOI22x1 buf0 BUFx4}
  {flop1 SDFHx1 nand1 NAND2x1 nor1 NOR2x1 tiehi0 TIEHIx1 inv1 INVx1 oai0 OAI22x1 xor0 XOR2x1}
}

# One cluster in four also holds a clock gate, on a diagonal pattern so
# that gates are spread evenly: column + 2 row = 0 modulo 4.
set gate_cell {gate0 ICGx1}
proc has_gate {column row} {
  expr {($column + 2 * $row) % 4 == 0}
}

proc cell_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL" || $master eq ""} {
    error "spares: no master ${cell}_ASAP7_75t_L"
  }
  return $master
}

proc row_width {cells} {
  set width 0
  foreach {kind cell} $cells {
    incr width [[cell_master $cell] getWidth]
  }
  return $width
}

# ----------------------------------------------------------------------------
# Rows and what stands in them
# ----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Free spans of each row, by lower edge
set free     [dict create]
set row_side [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_side [$box yMin] [$row getOrient]
}

proc take_span {y low high} {
  global free
  if {![dict exists $free $y]} return
  set spans {}
  foreach span [dict get $free $y] {
    lassign $span start end
    if {$high <= $start || $low >= $end} {
      lappend spans $span
      continue
    }
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    if {$high < $end} {
      lappend spans [list $high $end]
    }
  }
  dict set free $y $spans
}

proc take_box {xl yl xh yh} {
  global free
  foreach y [dict keys $free] {
    if {$y < $yh && $y + $::row_height > $yl} {
      take_span $y $xl $xh
    }
  }
}

# Fixed cells: taps and the slice registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros with their halos
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  take_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# ----------------------------------------------------------------------------
# Slice regions
# ----------------------------------------------------------------------------

# The bit-slice script's report names each slice register's group and key.
# A bank's read-data and alignment registers form one column beside its
# pins, and the SAD lane tiers with the adder rows between them one array.
set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    dict set slice_insts [string map {\\ {}} [$inst getName]] $inst
  }
}
set regions [dict create]
set report [open $run_dir/slices.txt]
foreach line [split [read $report] \n] {
  if {[string match #* $line] || [llength $line] < 6} continue
  lassign $line name group key
  if {![dict exists $slice_insts $name]} {
    error "spares: slice register $name is not in the database"
  }
  set region [expr {$group in {read_data align} ? "bank $key" : "sad"}]
  set box [[dict get $slice_insts $name] getBBox]
  if {[dict exists $regions $region]} {
    lassign [dict get $regions $region] xl yl xh yh
    dict set regions $region [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
      [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
  } else {
    dict set regions $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $report
if {![dict exists $regions sad]} {
  error "spares: no SAD slice registers in $run_dir/slices.txt"
}

# A slice keeps a micron clear on every side for the muxes and adders
# placed around its registers. The columns of two banks that face each
# other across a channel then touch, and make one region.
set slice_margin [expr {1 * $dbu}]
proc boxes_touch {a b margin} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl - $margin < $bxh + $margin && $bxl - $margin < $axh + $margin
        && $ayl - $margin < $byh + $margin && $byl - $margin < $ayh + $margin}
}
set merged 1
while {$merged} {
  set merged 0
  foreach first [dict keys $regions] {
    foreach second [dict keys $regions] {
      if {$first eq $second || "sad" in [list $first $second]} continue
      set a [dict get $regions $first]
      set b [dict get $regions $second]
      if {![boxes_touch $a $b $slice_margin]} continue
      dict set regions "$first $second" [list [expr {min([lindex $a 0], [lindex $b 0])}] \
        [expr {min([lindex $a 1], [lindex $b 1])}] [expr {max([lindex $a 2], [lindex $b 2])}] \
        [expr {max([lindex $a 3], [lindex $b 3])}]]
      dict unset regions $first
      dict unset regions $second
      set merged 1
      break
    }
    if {$merged} break
  }
}
dict for {region box} $regions {
  lassign $box xl yl xh yh
  take_box [expr {$xl - $slice_margin}] [expr {$yl - $slice_margin}] \
    [expr {$xh + $slice_margin}] [expr {$yh + $slice_margin}]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Points about 15 um apart over the core, each at the middle of its grid
# box, so that no place in the rows lies more than half a pitch from one.
set core    [$block getCoreArea]
set pitch   [expr {15 * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows    [expr {max(1, round(double([$core dy]) / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set reach_x [expr {$pitch_x / 2}]
set reach_y [expr {$pitch_y / 2}]

# Left edges on the site grid where a span of this width fits in the free
# spans of row y, as a list of {first last}
proc fit_ranges {y width} {
  global free site_width
  set ranges {}
  foreach span [dict get $free $y] {
    lassign $span start end
    set first [expr {(($start + $site_width - 1) / $site_width) * $site_width}]
    set last  [expr {(($end - $width) / $site_width) * $site_width}]
    if {$last >= $first} {
      lappend ranges [list $first $last]
    }
  }
  return $ranges
}

# The nearest pair of rows, within the reach of the point, where both rows
# of a cluster fit with a common left edge: {left bottom cost} or nothing.
proc cluster_place {x y widths} {
  global free row_height site_width reach_x reach_y
  lassign $widths lower_width upper_width
  set wide [expr {max($lower_width, $upper_width)}]
  set target [expr {round(double($x - $wide / 2) / $site_width) * $site_width}]
  set best {}
  foreach bottom [dict keys $free] {
    set top [expr {$bottom + $row_height}]
    set dy [expr {abs($top - $y)}]
    if {$dy > $reach_y || ![dict exists $free $top]} continue
    foreach lower [fit_ranges $bottom $lower_width] {
      foreach upper [fit_ranges $top $upper_width] {
        set first [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set last  [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {$last < $first} continue
        set left [expr {min($last, max($first, $target))}]
        set cost [expr {max(abs($left + $wide / 2 - $x), $dy)}]
        if {$cost <= $reach_x && ($best eq "" || $cost < [lindex $best 2])} {
          set best [list $left $bottom $cost]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set placed_report [open $run_dir/2_spares.txt w]
puts $placed_report "# instance master column row x y orient (database units)"

set clusters    0
set gates       0
set cell_count  0
set area        0
set dropped     {}
set region_ends [dict create]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]

    set contents $cluster_rows
    if {[has_gate $column $row]} {
      lset contents 0 [concat [lindex $contents 0] $gate_cell]
    }
    set widths [lmap cells $contents {row_width $cells}]
    set wide [tcl::mathfunc::max {*}$widths]

    # A point that finds no room in reach inside a slice region stands at
    # the region's nearer end instead, with one cluster a grid row or column
    # at each end: the SAD array's tiers run east and west, a bank's
    # columns north and south.
    set place [cluster_place $x $y $widths]
    dict for {region box} $regions {
      lassign $box xl yl xh yh
      if {$place ne "" || $x < $xl || $x > $xh || $y < $yl || $y > $yh} continue
      if {$region eq "sad"} {
        set side [expr {$x - $xl < $xh - $x ? "west $row" : "east $row"}]
        set end_x [expr {[string match west* $side] ? $xl - $slice_margin - $wide / 2 : $xh + $slice_margin + $wide / 2}]
        set end_y $y
      } else {
        set side [expr {$y - $yl < $yh - $y ? "south $column" : "north $column"}]
        set end_x $x
        set end_y [expr {[string match south* $side] ? $yl - $slice_margin - $row_height : $yh + $slice_margin + $row_height}]
      }
      if {![dict exists $region_ends "$region $side"]} {
        dict set region_ends "$region $side" 1
        set place [cluster_place $end_x $end_y $widths]
      }
    }
    if {$place eq ""} {
      lappend dropped "$column,$row"
      continue
    }
    lassign $place left bottom

    # Cells side by side on both rows, then the tie net to every input
    set prefix spare_${column}_${row}
    set members {}
    foreach cells $contents line_y [list $bottom [expr {$bottom + $row_height}]] width $widths {
      set cell_x $left
      foreach {kind cell} $cells {
        set master [cell_master $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [dict get $row_side $line_y]
        $inst setLocation $cell_x $line_y
        $inst setPlacementStatus FIRM
        lappend members $kind $inst
        puts $placed_report "${prefix}_$kind [$master getName] $column $row $cell_x $line_y [dict get $row_side $line_y]"
        incr cell_x [$master getWidth]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
        incr cell_count
      }
      take_span $line_y $left [expr {$left + $width}]
    }

    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {kind inst} $members {
      foreach iterm [$inst getITerms] {
        if {$kind eq "tielo0" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }

    # Gates, ties and the low net are kept by dont_touch. A dont_touch flop
    # would stop the tree builder, so the flops go without it: their
    # masters are dont_use, they lie on no timed path, and the flow's
    # scripts pass them over by name.
    foreach {kind inst} $members {
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1

    incr clusters
    incr gates [has_gate $column $row]
  }
}
close $placed_report
global_connect

# ----------------------------------------------------------------------------
# Reach and summary
# ----------------------------------------------------------------------------

# Worst distance, the larger of x and y, from each standard cell's centre to
# the nearest cluster's box, and the cells beyond 10 um
proc spare_reach {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] xl yl xh yh
      dict set boxes $cluster [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
        [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [dict values $boxes]
  if {![llength $boxes]} {
    error "spares: no spare clusters in the design"
  }

  set limit [expr {10 * $dbu}]
  set count 0
  set beyond 0
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach cluster $boxes {
      lassign $cluster xl yl xh yh
      set distance [expr {max($xl - $x, $x - $xh, $yl - $y, $y - $yh, 0)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest == 0} break
      }
    }
    incr count
    if {$nearest > $limit} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "Spare reach on the %s: %d clusters, %d cells, worst %.1f um (%s), %d cells beyond 10 um" \
    $stage [llength $boxes] $count [expr {double($worst) / $dbu}] $worst_name $beyond]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
puts [format "Spares: %d clusters on a grid of %d by %d points, %.2f by %.2f um, %d with a clock gate, %d cells, %.1f um2 (%.2f%% of the cell area)" \
  $clusters $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $gates $cell_count \
  [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $area / $cell_area}]]
puts "Spares: [llength $dropped] grid points without room in reach: [join $dropped { }]"
spare_reach "global placement"
