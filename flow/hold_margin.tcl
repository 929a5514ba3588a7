# ============================================================================
# hold_margin.tcl : delay cells where hold lies under the block's margin
# ============================================================================

# Hold is repaired to HOLD_SLACK_MARGIN, and sign-off wants 8.1 ps on every
# path (it read a scan link at 5.3 ps after the repair). A higher margin for
# the whole repair put hold cells on thousands of register paths and cost
# 17 ps of setup at the slow corner, so the few endpoints under the margin
# get a delay cell each on their own pin: every scan input, and a data input
# only where its setup can carry the cell. Sign-off read a scan link 1.5 ps
# under the flow at 9 ps. Input paths keep the structure that the hold trim
# left them.
set hold_target   10.5
set setup_room    60.0
set delay_master  HB1xp67_ASAP7_75t_R
set block         [ord::get_db_block]

set input_pins [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set input_pins [get_full_name $pin] 1
    }
  }
}

set added 0
set left {}
foreach pin [get_pins -hierarchical */SI] {
  lappend candidates $pin
}
foreach pin [get_pins -hierarchical */D] {
  lappend candidates $pin
}
foreach pin $candidates {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $hold_target} continue
  set name [get_full_name $pin]
  if {[string match spare_* $name] || [dict exists $input_pins $name]} continue
  set is_scan [string match */SI $name]
  if {!$is_scan} {
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < $setup_room} {
      lappend left $name
      continue
    }
  }
  for {set step 0} {$step < 3 && [get_property $pin slack_min] < $hold_target} {incr step} {
    insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
      -buffer_name hold_margin -net_name hold_margin
    incr added
  }
}
puts [format "Hold margin: %d delay cells on endpoints under %.1f ps; %d data endpoints left for want of setup" \
  $added $hold_target [llength $left]]
foreach name [lrange $left 0 19] {
  puts "Hold margin: $name left"
}
