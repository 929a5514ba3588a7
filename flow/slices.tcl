# ============================================================================
# slices.tcl : bit-slice placement of the patch and SAD registers
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names and rows
# ----------------------------------------------------------------------------

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Every index in a name, outermost first, such as {3 17} for g_bank[3].x_q[17]
proc name_indices {name} {
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend indices $index
  }
  return $indices
}

# Registers of one unit whose name holds the register's name, as a dict from
# the slice key (all indices but the last) to a list of {bit instance}
proc slice_registers {unit register} {
  set slices [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![string match "$unit.*" $name] || ![regexp "\[.\]${register}\\\[" $name]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set indices [name_indices [string range $name [string first $register $name] end]]
    set outer   [name_indices [string range $name 0 [string first $register $name]]]
    set key     [concat $outer [lrange $indices 0 end-1]]
    dict lappend slices $key [list [lindex $indices end] $inst]
  }
  foreach key [dict keys $slices] {
    dict set slices $key [lsort -integer -index 0 [dict get $slices $key]]
  }
  return $slices
}

# Slice keys in order: compares lists of indices element by element
proc key_compare {a b} {
  foreach x $a y $b {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

# Row segments by their lower edge, and what already stands in them. The
# flow may source this file inside a procedure, so the tables that the
# procedures below share are global.
set ::row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set ::occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Whether a cell of this width fits at x in the row at y: on the row's sites
# and clear of every fixed cell
proc fits {x y width} {
  global row_segments site_width occupied
  foreach segment [dict get $row_segments $y] {
    lassign $segment start end orient
    if {$x < $start || $x + $width > $end || ($x - $start) % $site_width != 0} continue
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return {}
        }
      }
    }
    return $orient
  }
  return {}
}

proc fix_register {inst x y orient} {
  global occupied
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  return [list $x $y $orient]
}

# Puts a register at the first place from x onwards, stepping away from the
# macro (direction 1 or -1), where it fits
proc place_register {inst x y direction} {
  global site_width
  set width [[$inst getMaster] getWidth]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$x + $direction * $step * $site_width}]
    set orient [fits $left $y $width]
    if {$orient ne ""} {
      return [fix_register $inst $left $y $orient]
    }
  }
  error "slices: no free place for [plain_name $inst] near $x $y"
}

# First x from x onwards, away from the macro, where a row segment starts
proc row_start {x y direction width} {
  global row_segments site_width
  set best {}
  foreach segment [dict get $row_segments $y] {
    lassign $segment start end
    if {$direction > 0} {
      set left [expr {$start + max(0, ($x - $start + $site_width - 1) / $site_width) * $site_width}]
    } else {
      set left [expr {$start + (($x - $start) / $site_width) * $site_width}]
    }
    if {$direction < 0 && $left + $width > $end} {
      set left [expr {$start + (($end - $width - $start) / $site_width) * $site_width}]
    }
    if {$left < $start || $left + $width > $end} continue
    if {($left - $x) * $direction < 0} continue
    if {$best eq "" || abs($left - $x) < abs($best - $x)} { set best $left }
  }
  if {$best eq ""} {
    error "slices: no row at $y beyond $x"
  }
  return $best
}

set run_dir $::env(RUN_DIR)
set report  [open $run_dir/slices.txt w]
puts $report "# instance group key bit x y orient span_low span_high (database units)"

# ----------------------------------------------------------------------------
# Patch store: read-data and alignment registers beside each bank's pins
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_patch_store.* [plain_name $inst]]} {
    lappend banks [list [name_indices [plain_name $inst]] $inst]
  }
}
set banks [lsort -command key_compare -index 0 $banks]

set read_data [slice_registers u_patch_store read_data_q]
set align     [slice_registers u_patch_store align_q]
set bank_keys [lsort -command key_compare [dict keys $read_data]]
if {[llength $bank_keys] != [llength $banks] || [lsort -command key_compare [dict keys $align]] ne $bank_keys} {
  error "slices: [llength $banks] patch banks, read-data registers for [llength $bank_keys], alignment for [dict size $align]"
}

foreach bank $banks key $bank_keys {
  set macro [lindex $bank 1]

  # Data-pin span and the side that the pins face
  set low  {}
  set high {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rd_out|wd_in)\[} $pin]} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  set first_pin [[$macro findITerm {rd_out[0]}] getBBox]
  set last_pin  [[$macro findITerm {rd_out[255]}] getBBox]
  set macro_box [$macro getBBox]
  if {[$first_pin xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set direction -1
    set edge [$macro_box xMin]
  } else {
    set direction 1
    set edge [$macro_box xMax]
  }

  # Rows inside the span, in the order of the read pins' bits
  set rows {}
  foreach y [lsort -integer [dict keys $::row_segments]] {
    if {$y >= $low && $y + $row_height <= $high} {
      lappend rows $y
    }
  }
  if {[$first_pin yMin] > [$last_pin yMin]} {
    set rows [lreverse $rows]
  }

  # Columns outward from the pins: read data first, then alignment
  set column 0
  foreach group {read_data align} {
    set registers [dict get [set $group] $key]
    set width     [[[lindex $registers 0 1] getMaster] getWidth]
    set pitch     [expr {(($width * 7 / 5 + $::site_width - 1) / $::site_width) * $::site_width}]
    set columns   [expr {([llength $registers] + [llength $rows] - 1) / [llength $rows]}]
    set used_rows [expr {([llength $registers] + $columns - 1) / $columns}]
    set index 0
    foreach register $registers {
      lassign $register bit inst
      set y    [lindex $rows [expr {($index / $columns) * [llength $rows] / $used_rows}]]
      set base [row_start [expr {$direction > 0 ? $edge : $edge - $width}] $y $direction $width]
      set x    [expr {$base + $direction * ($column + $index % $columns) * $pitch}]
      lassign [place_register $inst $x $y $direction] x y orient
      puts $report "[plain_name $inst] $group [join $key ,] $bit $x $y $orient $low $high"
      incr index
    }
    incr column $columns
  }
}

# ----------------------------------------------------------------------------
# SAD array: lane inputs and partial sums below the notch's inner corner
# ----------------------------------------------------------------------------

# The inner corner is the die outline's one reflex vertex
set points [[$block getDieAreaPolygon] getPoints]
set corner {}
set count  [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
  set cross [expr {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1)}]
  if {$cross > 0} {
    set corner [list $x1 $y1]
  }
}
if {$corner eq ""} {
  error "slices: the die outline has no notch"
}
lassign $corner corner_x corner_y

set patch_lanes  [slice_registers u_sad_array patch_lane_q]
set source_lanes [slice_registers u_sad_array source_lane_q]
set partial_sums [slice_registers u_sad_array partial_sum_q]
if {[dict size $patch_lanes] == 0 || [dict size $partial_sums] == 0} {
  error "slices: no SAD lane-input or partial-sum registers found"
}

# Each pixel lane is a tier of strips, one strip for each SAD lane's patch
# and source bytes and a last one for the lane's partial sum. Strips stand
# three flops apart and tiers a strip's height apart, which leaves room for
# the difference and adder cells around them.
set pixel_bits     8
set first_register [lindex [dict get $patch_lanes [lindex [dict keys $patch_lanes] 0]] 0 1]
set strip_width    [[$first_register getMaster] getWidth]
set strip_pitch    [expr {3 * $strip_width}]
set margin         [expr {2 * [$block getDbUnitsPerMicron]}]

set rows {}
foreach y [lsort -integer -decreasing [dict keys $::row_segments]] {
  if {$y + $row_height <= $corner_y - $margin} {
    lappend rows $y
  }
}

# Tiers in lane order, each a list of strips in bit order
set tiers {}
foreach key [lsort -command key_compare [dict keys $patch_lanes]] {
  set patch_bits  [dict get $patch_lanes $key]
  set source_bits [expr {[dict exists $source_lanes $key] ? [dict get $source_lanes $key] : {}}]
  set strips {}
  for {set first 0} {$first < [llength $patch_bits]} {incr first $pixel_bits} {
    set last [expr {$first + $pixel_bits - 1}]
    set members {}
    foreach register [lrange $patch_bits $first $last] {
      lappend members [list patch_lane {*}$register]
    }
    foreach register [lrange $source_bits $first $last] {
      lappend members [list source_lane {*}$register]
    }
    lappend strips $members
  }
  if {[dict exists $partial_sums $key]} {
    set members {}
    foreach register [dict get $partial_sums $key] {
      lappend members [list partial_sum {*}$register]
    }
    lappend strips $members
    dict unset partial_sums $key
  }
  lappend tiers [list $key $strips]
}
if {[dict size $partial_sums] > 0} {
  error "slices: partial sums of [join [dict keys $partial_sums] {, }] have no lane inputs"
}

set top_row 0
set strip_count 0
foreach tier $tiers {
  lassign $tier key strips
  set tier_rows 0
  foreach members $strips {
    set tier_rows [expr {max($tier_rows, [llength $members])}]
  }
  set left_edge [expr {$corner_x - [llength $strips] * $strip_pitch / 2}]
  set column 0
  foreach members $strips {
    set bottom [expr {$top_row + [llength $members] - 1}]
    if {$bottom >= [llength $rows]} {
      error "slices: the SAD strips run out of rows below the notch"
    }

    # A strip moves right as a whole until every one of its rows is free
    set start [row_start [expr {$left_edge + $column * $strip_pitch}] [lindex $rows $bottom] 1 $strip_width]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + $step * $::site_width}]
      set clear 1
      for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index 2]
        if {[fits $x [lindex $rows [expr {$bottom - $index}]] [[$inst getMaster] getWidth]] eq ""} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {!$clear} {
      error "slices: no free column for the SAD strip of [join $key ,]"
    }

    set index 0
    foreach member $members {
      lassign $member group bit inst
      set y [lindex $rows [expr {$bottom - $index}]]
      lassign [fix_register $inst $x $y [fits $x $y [[$inst getMaster] getWidth]]] x y orient
      puts $report "[plain_name $inst] $group [join $key ,] $bit $x $y $orient - -"
      incr index
    }
    incr column
    incr strip_count
  }
  incr top_row [expr {2 * $tier_rows}]
}

close $report
puts "slices: [llength $banks] patch banks and $strip_count SAD strips in [llength $tiers] lanes placed and fixed, intended places in $run_dir/slices.txt"
