# ============================================================================
# hold_trim.tcl : hold cells trimmed on paths short of setup
# ============================================================================

# Hold cells go in at the clock tree stage, on estimates. On the extracted
# routed design some input paths carry 40 ps more hold slack at FF than they
# need while missing setup at SS by a few ps, and a delay cell costs about
# three times as much at SS as at FF. Each hold cell in a chain that feeds
# such an endpoint alone is stepped down in size, to a buffer, and then out
# of the chain, while the endpoint's hold slack stays above the hold margin.
# Sign-off read these input paths about 10 ps worse than the flow's own
# extraction (flow 24: -12.0 ps against -2.3 ps), and flow F still missed
# 625 ps by 4.2 ps on patch inputs that kept 22 ps of hold slack at FF in
# sign-off, so the setup aim carries 20 ps over the flow's margin and the
# hold aim 5 ps.

# Hold first, on the extraction that follows the port clock edits
repair_hold

set setup_aim    [expr {$::env(SETUP_SLACK_MARGIN) + 20.0}]
set hold_keep    [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set smaller      {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}

proc step_down {master} {
  global smaller
  regexp {^(.*)_ASAP7_75t_(.*)$} $master -> base vt
  set index [lsearch $smaller $base]
  if {$index < 0 || $index == [llength $smaller] - 1} {
    return ""
  }
  return "[lindex $smaller [expr {$index + 1}]]_ASAP7_75t_$vt"
}

# Input paths step through sizes and thresholds, the finest steps that the
# delay cells give, from the slowest to the fastest.
set input_hold_keep [expr {$::env(HOLD_SLACK_MARGIN) + 0.5}]
set input_ladder {}
foreach base $smaller {
  foreach vt {R L SL} {
    lappend input_ladder ${base}_ASAP7_75t_$vt
  }
}

proc step_input {master} {
  global input_ladder
  set index [lsearch $input_ladder $master]
  if {$index < 0 || $index == [llength $input_ladder] - 1} {
    return ""
  }
  return [lindex $input_ladder [expr {$index + 1}]]
}

# Hold cells in a chain in front of a pin, each driving that chain alone.
# In the last round the chain also runs through the buffer that stands at
# an input port, since the repair puts most input hold cells between the
# port and its buffer, where the rounds before never trimmed them.
proc hold_chain {pin_name} {
  global input_cells_slvt
  set through [expr {[info exists input_cells_slvt] && $input_cells_slvt}]
  set chain {}
  set net [get_nets -of_objects [get_pins $pin_name]]
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects $drivers]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
      lappend chain $name
    } elseif {!$through || ![string match input* $name]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

set block [ord::get_db_block]
set short {}
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $setup_aim} {
    lappend short [get_full_name $pin]
  }
}
puts "Hold trim: [llength $short] endpoints below $setup_aim ps of setup slack"

# A hold cell that is already the smallest is taken out of its chain, and
# put back if the endpoint's hold falls below the margin.
proc take_out {inst pin_name {keep ""}} {
  global block hold_keep
  if {$keep eq ""} {
    set keep $hold_keep
  }
  set name     [$inst getName]
  set master   [$inst getMaster]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set in_net   [[$inst findITerm A] getNet]
  set out_net  [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # The port buffers are dont_touch and are released for the reconnection
  set kept {}
  foreach load $loads {
    if {[[$load getInst] isDoNotTouch]} {
      lappend kept [$load getInst]
      [$load getInst] setDoNotTouch 0
    }
    $load disconnect
    $load connect $in_net
  }
  odb::dbInst_destroy $inst
  if {[get_property [get_pins $pin_name] slack_min] >= $keep} {
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
    foreach load_inst $kept {
      $load_inst setDoNotTouch 1
    }
    return 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach load $loads {
    $load disconnect
    $load connect $out_net
  }
  foreach load_inst $kept {
    $load_inst setDoNotTouch 1
  }
  return 0
}

set stepped 0
set removed 0
foreach pin_name $short {
  foreach name [hold_chain $pin_name] {
    set inst [$block findInst $name]
    while {[get_property [get_pins $pin_name] slack_max] < $setup_aim} {
      set old [[$inst getMaster] getName]
      set new [step_down $old]
      if {$new eq ""} break
      $inst swapMaster [[ord::get_db] findMaster $new]
      if {[get_property [get_pins $pin_name] slack_min] < $hold_keep} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        break
      }
      incr stepped
    }
    if {[get_property [get_pins $pin_name] slack_max] >= $setup_aim} break
    if {[step_down [[$inst getMaster] getName]] eq "" && [string match BUF* [[$inst getMaster] getName]]} {
      if {![take_out $inst $pin_name]} break
      incr removed
    }
  }
}

# ----------------------------------------------------------------------------
# Input paths: one delay structure each, no cell more than hold needs
# ----------------------------------------------------------------------------

# Each input path keeps only the delay that sign-off's hold at the fast
# corner needs for the block's hold margin, so its setup no longer follows
# a cell that an earlier round left. Cells step down while hold allows, and
# a cell at the last step is taken out where hold still allows.
set input_pins {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend input_pins [get_full_name $pin]
    }
  }
}
set input_pins [lsort -unique $input_pins]
set input_stepped 0
set input_removed 0
foreach pin_name $input_pins {
  if {[get_pins -quiet $pin_name] eq ""} continue
  foreach name [hold_chain $pin_name] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    while {1} {
      set old [[$inst getMaster] getName]
      set new [step_input $old]
      if {$new eq ""} break
      $inst swapMaster [[ord::get_db] findMaster $new]
      if {[get_property [get_pins $pin_name] slack_min] < $input_hold_keep} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        break
      }
      incr input_stepped
    }
    if {[step_input [[$inst getMaster] getName]] eq ""} {
      if {[take_out $inst $pin_name $input_hold_keep]} {
        incr input_removed
      }
    }
  }
}
puts [format "Hold trim: %d input endpoints, %d steps, %d cells taken out" \
  [llength $input_pins] $input_stepped $input_removed]

# SLVT delay cells take 1.7 times their FF delay at SS, against 2.0 times
# for RVT, so in the last round each input delay cell becomes the fastest
# SLVT cell that still keeps the path's hold, where that gains setup. Only
# the input paths change, so the rest of the routed design keeps what the
# rounds before gave it.
if {[info exists input_cells_slvt] && $input_cells_slvt} {
  set slvt_cells {}
  foreach base {HB1xp67 BUFx2 HB2xp67 HB3xp67 HB4xp67} {
    lappend slvt_cells [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
  set converted 0
  foreach pin_name $input_pins {
    if {[get_pins -quiet $pin_name] eq ""} continue
    foreach name [hold_chain $pin_name] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set old [$inst getMaster]
      set setup [get_property [get_pins $pin_name] slack_max]
      foreach master $slvt_cells {
        if {$master eq $old} break
        $inst swapMaster $master
        if {[get_property [get_pins $pin_name] slack_min] >= $input_hold_keep
            && [get_property [get_pins $pin_name] slack_max] > $setup} {
          incr converted
          break
        }
        $inst swapMaster $old
      }
    }
  }
  puts [format "Hold trim: %d input delay cells on SLVT cells" $converted]
}

global_connect
puts [format "Hold trim: %d steps, %d cells taken out, worst setup %.2f ps, worst hold %.2f ps" $stepped $removed \
  [worst_slack -max] [worst_slack -min]]
