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
