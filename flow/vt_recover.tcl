# ============================================================================
# vt_recover.tcl : logic with setup slack to spare on a slower threshold
# ============================================================================

# An SLVT cell leaks about ten times as much as its LVT twin and takes some
# 10% more internal power, and an LVT cell leaks ten times as much as its
# RVT twin (the kit's typical views). Logic cells whose worst path at the
# slow corner, under the 625 ps constraints, keeps more than the floor below
# move one threshold up (SLVT to LVT, LVT to RVT). A swap keeps the cell's
# footprint and pins, so no wire moves. Every path that then falls under the
# guard, or under its own slack before the swaps where that was lower, gets
# its swapped cells back, until none is left. Clock cells, registers, clock
# gates, delay cells, port buffers and spare cells keep their threshold.

set vt_guard       [expr {$::env(SETUP_SLACK_MARGIN) + 20.0}]
set vt_floor       {SL 40.0 L 80.0}
set block          [ord::get_db_block]

proc vt_target {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    return ""
  }
  return [list $vt [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]]
}

proc vt_kept {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 1
  }
  foreach pattern {input* output* spare_* hold* clock_* clkbuf_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern {DFF* SDF* ICG* DLL* DHL* HB* TIE* DECAP* FILLER*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_short_paths {guard} {
  find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $guard
}

proc vt_violations {} {
  set text [with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }]
  set count 0
  foreach line [split $report \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  return $count
}

# Endpoints under the guard before the swaps, with their slack
set vt_before [dict create]
foreach path [vt_short_paths $vt_guard] {
  dict set vt_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set vt_violations_before [vt_violations]

# Swaps
set vt_swapped [dict create]
set vt_count {SL 0 L 0}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set target [vt_target $master]
  if {$target eq "" || [vt_kept $inst]} continue
  lassign $target vt new_master
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || $worst < [dict get $vt_floor $vt]} continue
  set lib_cell [get_lib_cells -quiet */$new_master]
  if {![llength $lib_cell]} continue
  dict set vt_swapped [get_full_name $cell] $master
  replace_cell $cell [lindex $lib_cell 0]
  dict incr vt_count $vt
}
puts [format "Threshold recovery: %d SLVT cells to LVT, %d LVT cells to RVT" \
  [dict get $vt_count SL] [dict get $vt_count L]]

# Swaps taken back on every path that fell under the guard
for {set pass 1} {$pass <= 10} {incr pass} {
  set restored 0
  foreach path [vt_short_paths $vt_guard] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $vt_before $end] && $slack >= [dict get $vt_before $end] - 0.01} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $vt_swapped $name]} {
        set master [dict get $vt_swapped $name]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict unset vt_swapped $name
        incr restored
      }
    }
  }
  puts [format "Threshold recovery: pass %d, %d cells taken back" $pass $restored]
  if {$restored == 0} break
}

# Cells whose new threshold breaks a slew or load limit are taken back too
set vt_violations_after [vt_violations]
if {$vt_violations_after > $vt_violations_before} {
  set text [with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }]
  set restored 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      puts "Threshold recovery: no pin $pin_name in the report, left as it is"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $vt_swapped $name]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $vt_swapped $name]] 0]
        dict unset vt_swapped $name
        incr restored
      }
    }
  }
  puts [format "Threshold recovery: %d cells taken back for slew or load" $restored]
}

set vt_final {SL 0 L 0}
dict for {name master} $vt_swapped {
  dict incr vt_final [lindex [vt_target $master] 0]
}
puts [format "Threshold recovery: %d SLVT cells to LVT and %d LVT cells to RVT kept; slew and load violations %d before, %d after" \
  [dict get $vt_final SL] [dict get $vt_final L] $vt_violations_before [vt_violations]]
