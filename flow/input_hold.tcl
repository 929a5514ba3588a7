# ============================================================================
# input_hold.tcl : inputs short of hold, mended by threshold swaps
# ============================================================================

# Each input path whose hold at the fast corner lies under the aim gets its
# delay cells taken to a slower threshold voltage of the same footprint
# (SLVT to LVT to RVT), the cell with the largest delay first, and then its
# port buffer, until the path holds. The aim is the block's hold target of
# +9.7 ps, plus the gap of the flow's reading above sign-off's
# (::close_input_gap), less the input hold allowance of the flow's
# constraints. A swap keeps the cell's pins, so no wire moves.
# An input that no swap mends gets a delay cell of its own on its endpoint,
# where its setup at the slow corner has room for it, and is listed where
# it has not. With ::input_hold_insert at 0, no cell is added, so that the
# pass needs no routing.

set input_hold_aim [expr {9.7 + $::close_input_gap + $::input_hold_allowance}]
set input_setup_room 50.0
set input_delay_master HB1xp67_ASAP7_75t_R
set block [ord::get_db_block]

proc slower_vt {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  switch $vt {
    SL { return ${base}_ASAP7_75t_L }
    L  { return ${base}_ASAP7_75t_R }
    default { return "" }
  }
}

# Delay cells and hold buffers on a path, with their fast-corner delays
proc path_hold_cells {path} {
  set cells {}
  set port_buffer ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      if {([string match HB* $ref] || [string match hold* $name]) && ![string match input* $name]} {
        lappend cells [list $name [expr {$arrival - $previous}]]
      } elseif {[string match input* $name]} {
        set port_buffer $name
      }
    }
    set previous $arrival
  }
  set cells [lsort -real -decreasing -index 1 $cells]
  if {$port_buffer ne ""} {
    lappend cells [list $port_buffer 0.0]
  }
  return $cells
}

proc input_hold_paths {aim} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend ports $port
    }
  }
  find_timing_paths -from $ports -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $aim
}

set swapped 0
set inserted 0
set unmended {}
set short [input_hold_paths $input_hold_aim]
puts [format "Input hold: %d input paths under %.1f ps at the fast corner" [llength $short] $input_hold_aim]
foreach path $short {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[info exists ::spared_ends] && [dict exists $::spared_ends [get_full_name $end]]} {
    puts "Input hold: [get_full_name $end] left to sign-off's reading (flow/hold_spare.txt)"
    continue
  }
  for {set step 0} {$step < 12} {incr step} {
    set now [lindex [find_timing_paths -from $start -to $end -path_delay min -corner fast] 0]
    if {$now eq "" || [get_property $now slack] >= $input_hold_aim} break
    set done 0
    foreach entry [path_hold_cells $now] {
      set name [lindex $entry 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![string match input* $name])} continue
      set target [slower_vt [[$inst getMaster] getName]]
      if {$target eq ""} continue
      # The port buffers are dont_touch, and are released for the swap.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] [get_lib_cells */$target]
      $inst setDoNotTouch $held
      incr swapped
      set done 1
      break
    }
    if {!$done} break
  }
  set added 0
  for {set step 0} {$step < 2} {incr step} {
    set now [lindex [find_timing_paths -from $start -to $end -path_delay min -corner fast] 0]
    if {$now eq "" || [get_property $now slack] >= $input_hold_aim} break
    if {[info exists ::input_hold_insert] && !$::input_hold_insert} break
    set setup [get_property $end slack_max]
    if {![string is double -strict $setup] || $setup < $input_setup_room} break
    insert_buffer -buffer_cell $input_delay_master -load_pins [list $end] \
      -buffer_name hold_input -net_name hold_input
    incr added
    incr inserted
  }
  set now [lindex [find_timing_paths -from $start -to $end -path_delay min -corner fast] 0]
  if {$now ne "" && [get_property $now slack] < $input_hold_aim} {
    lappend unmended [format "%s -> %s %.2f" [get_full_name $start] [get_full_name $end] [get_property $now slack]]
  } elseif {$added} {
    puts [format "Input hold: %d delay cells on %s" $added [get_full_name $end]]
  }
}
puts [format "Input hold: %d delay cells swapped to a slower threshold, %d delay cells added, %d paths still under %.1f ps" \
  $swapped $inserted [llength $unmended] $input_hold_aim]
foreach line $unmended {
  puts "Input hold: still short $line"
}
