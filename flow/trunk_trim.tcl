# ============================================================================
# trunk_trim.tcl : trunk taps trimmed to one arrival on the extraction
# ============================================================================

# The branches have equal hops on M6 and M7, but the wires beside them
# differ: on a trial layout the south body's hops read 10 to 12 ps of wire
# at SS against 8 ps in the west arm, and the taps spread over 15 ps. Each
# branch's cells are sized, tap first, so that every tap arrives with the
# latest at both corners.
set block [ord::get_db_block]
set trim_masters {}
foreach size {BUFx16f BUFx12f BUFx8} {
  foreach vt {SL L R} {
    lappend trim_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }
}
set regions {west north south result edge}

proc tap_arrival {region corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 "clock_trunk_${region}_$::env(TRUNK_HOPS)/Y"]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "trunk trim: no arrival at the $region tap"
}

proc tap_arrivals {} {
  global regions
  set arrivals [dict create]
  foreach region $regions {
    dict set arrivals $region [list [tap_arrival $region slow] [tap_arrival $region fast]]
  }
  return $arrivals
}

set before [tap_arrivals]
set aim {0.0 0.0}
dict for {region arrival} $before {
  set aim [list [expr {max([lindex $aim 0], [lindex $arrival 0])}] [expr {max([lindex $aim 1], [lindex $arrival 1])}]]
}

proc trim_error {region} {
  global aim
  expr {max(abs([tap_arrival $region slow] - [lindex $aim 0]), abs([tap_arrival $region fast] - [lindex $aim 1]))}
}

# Tap cell first, then the hops above it
set swapped 0
foreach region $regions {
  set error [trim_error $region]
  for {set index $::env(TRUNK_HOPS)} {$index >= 0 && $error > 1.0} {incr index -1} {
    set cell [$block findInst clock_trunk_${region}_$index]
    $cell setDoNotTouch 0
    set best [$cell getMaster]
    foreach master $trim_masters {
      $cell swapMaster $master
      set trial [trim_error $region]
      if {$trial < $error - 0.2} {
        set error $trial
        set best $master
      }
    }
    if {$best ne [$cell getMaster]} {
      $cell swapMaster $best
    }
    if {[$best getName] ne $::env(TRUNK_BUF)} {
      incr swapped
    }
    $cell setDoNotTouch 1
  }
}

foreach region $regions {
  lassign [dict get $before $region] slow_before fast_before
  puts [format "Trunk trim: %-6s tap slow %6.1f -> %6.1f, fast %6.1f -> %6.1f ps (aim %.1f and %.1f)" $region \
    $slow_before [tap_arrival $region slow] $fast_before [tap_arrival $region fast] {*}$aim]
}
puts "Trunk trim: $swapped trunk cells off $::env(TRUNK_BUF)"

# ----------------------------------------------------------------------------
# Region padding trimmed to one delay from the taps
# ----------------------------------------------------------------------------

# The padding chains were sized on placement estimates. On the extraction a
# region's registers can stand 7 ps after the others (the north arm on
# trial layout 9), so each chain is sized again toward the mean delay from
# the taps of all registers, at both corners. Regions without a chain stay.
source flow/region_balance_sample.tcl
set region_delays [dict create]
set total {0.0 0.0}
set count 0
foreach region $regions {
  set pins [region_sample $region]
  set weight [region_registers $region]
  set delays [region_delay $region $pins]
  dict set region_delays $region [dict create pins $pins weight $weight delays $delays]
  set total [list [expr {[lindex $total 0] + $weight * [lindex $delays 0]}] [expr {[lindex $total 1] + $weight * [lindex $delays 1]}]]
  incr count $weight
}
set delay_aim [list [expr {[lindex $total 0] / $count}] [expr {[lindex $total 1] / $count}]]

proc pad_trim_error {region pins} {
  global delay_aim
  lassign [region_delay $region $pins] slow fast
  expr {max(abs($slow - [lindex $delay_aim 0]), abs($fast - [lindex $delay_aim 1]))}
}

set pad_masters {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
  foreach vt {R L SL} {
    lappend pad_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }
}
foreach region $regions {
  set pins [dict get $region_delays $region pins]
  set error [pad_trim_error $region $pins]
  for {set index 0} {[set cell [$block findInst clock_pad_${region}_$index]] ne "NULL"} {incr index} {
    $cell setDoNotTouch 0
    set best [$cell getMaster]
    foreach master $pad_masters {
      $cell swapMaster $master
      set trial [pad_trim_error $region $pins]
      if {$trial < $error - 0.2} {
        set error $trial
        set best $master
      }
    }
    $cell swapMaster $best
    $cell setDoNotTouch 1
  }
  lassign [dict get $region_delays $region delays] slow_before fast_before
  lassign [region_delay $region $pins] slow fast
  puts [format "Trunk trim: %-6s registers %6.1f -> %6.1f ps slow, %6.1f -> %6.1f ps fast from the tap (aim %.1f and %.1f)" \
    $region $slow_before $slow $fast_before $fast {*}$delay_aim]
}
