# ============================================================================
# hold_prune.tcl : input hold cells and scan link cells sign-off can spare
# ============================================================================

# The rounds before add and trim delay cells against the flow's own reading,
# with margins wider than its gap to sign-off. Here each input hold cell and
# each scan link delay cell is taken out where hold at both corners stays at
# the block's hold target plus that gap, largest cell first, one at a time
# and timed again after each. On the release 1.5 layout the flow read the
# hold of inputs and scan links within 20 ps of the target up to 2.33 ps
# above sign-off at FF. The ports are still timed from the reference
# register of the first routed extraction, 2.5 ps before the mean at FF on
# that layout, so input hold reads low here and a few cells stay that
# sign-off could spare. Moved by that offset, the round took a hint input
# to 0.6 ps under the target (hold 01 record). The close stage times the
# ports from a fresh reference and gives its own gap (::prune_input_gap).
set prune_target        9.7
set input_gap           [expr {[info exists ::prune_input_gap] ? $::prune_input_gap : 2.4}]
set link_gap            2.4
set input_keep          [expr {$prune_target + $input_gap + $::input_hold_allowance}]
set link_keep           [expr {$prune_target + $link_gap}]
set block               [ord::get_db_block]
set prune_table         [open $run_dir/${round_name}.tsv w]
puts $prune_table [join {kind cell master pin delay_ff hold_with hold_without verdict} \t]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Rising delay of a cell at the fast corner, from its input to its output
proc fast_delay {name} {
  set in  [get_pins [escaped $name]/A]
  set out [get_pins [escaped $name]/Y]
  expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}
}

# A cell taken out and its loads moved to its input net; put back where the
# check fails. The port buffers are dont_touch and are released for the
# reconnection.
proc take_out {inst check} {
  global block
  set name     [$inst getName]
  set master   [$inst getMaster]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set in_net   [[$inst findITerm A] getNet]
  set out_net  [[$inst findITerm Y] getNet]
  set loads {}
  set kept {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    if {[[$load getInst] isDoNotTouch]} {
      lappend kept [$load getInst]
      [$load getInst] setDoNotTouch 0
    }
    $load disconnect
    $load connect $in_net
  }
  odb::dbInst_destroy $inst
  set result [uplevel #0 $check]
  if {[lindex $result 0]} {
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
  } else {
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
  }
  foreach load_inst $kept {
    $load_inst setDoNotTouch 1
  }
  return $result
}

set prune_setup_start [worst_slack -max -corner slow]
set prune_hold_start  [worst_slack -min]

# ----------------------------------------------------------------------------
# Input hold cells
# ----------------------------------------------------------------------------

# The cells of the port path tables: hold cells by name or delay cells by
# master, in the fan-out of a data input, the port buffers apart
set inputs [dict create]
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  if {$port_name in {rst_n scan_en test_mode} || [string match scan_* $port_name]} continue
  foreach cell [get_fanout -from $port -only_cells -flat] {
    set name [get_full_name $cell]
    if {[string match input* $name] || [string match spare_* $name]} continue
    if {[string match hold* $name] || [string match HB* [get_property $cell ref_name]]} {
      dict lappend inputs $name $port_name
    }
  }
}

# The hold of a port's paths to the endpoints that a cell served
proc input_hold {ports ends} {
  set worst ""
  foreach port $ports {
    foreach path [find_timing_paths -from [get_ports [escaped $port]] -to $ends -path_delay min \
                    -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst setup at SS of a port's paths. Some hold cells also buffer a port's
# fan-out (preq_ready), and without them the port misses setup.
proc input_setup {ports} {
  set worst ""
  foreach port $ports {
    foreach path [find_timing_paths -from [get_ports [escaped $port]] -path_delay max -corner slow \
                    -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc input_check {} {
  global prune_ports prune_ends prune_setup input_keep setup_aim
  set hold  [input_hold $prune_ports $prune_ends]
  set setup [input_setup $prune_ports]
  list [expr {$hold ne "" && $hold >= $input_keep && ($setup >= $prune_setup || $setup >= $setup_aim)}] $hold
}

set setup_aim [expr {$::env(SETUP_SLACK_MARGIN) + 20.0}]
set order {}
dict for {name ports} $inputs {
  lappend order [list $name [fast_delay $name]]
}
set input_removed 0
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry name delay
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set prune_ports [lsort -unique [dict get $inputs $name]]
  set prune_ends  [get_fanout -from [get_pins [escaped $name]/Y] -endpoints_only -flat]
  set prune_setup [input_setup $prune_ports]
  set hold_with   [input_hold $prune_ports $prune_ends]
  set master      [[$inst getMaster] getName]
  lassign [take_out $inst input_check] gone hold_without
  puts $prune_table [join [list input $name $master [join $prune_ports +] [format %.2f $delay] \
    [format %.2f $hold_with] [format %.2f $hold_without] [expr {$gone ? "removed" : "kept"}]] \t]
  incr input_removed $gone
}
puts [format "Hold prune: %d input hold cells, %d taken out, hold kept at %.1f ps in the flow's reading" \
  [dict size $inputs] $input_removed $input_keep]

# ----------------------------------------------------------------------------
# Scan link delay cells
# ----------------------------------------------------------------------------

# The scan inputs are timed with scan_en and test_mode free, as in every
# routed round. Held at 1, they stop the clock at every gate in this timer,
# whose clock gate views are conditional on the enables; free, the scan
# inputs' hold is that of sign-off's shift mode.

# The hold margin round names its cells hold_margin, hold_margin_1 and so
# on. A cell is on a scan link where its chain of such cells ends on a scan
# input.
proc link_end {inst} {
  for {set visited 0} {$visited < 8} {incr visited} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return "[$inst getName]/SI"
    }
    if {![string match hold_margin* [$inst getName]]} {
      return ""
    }
  }
  return ""
}

proc link_check {} {
  global prune_end link_keep
  set hold [get_property [get_pins [escaped $prune_end]] slack_min]
  list [expr {$hold ne "" && $hold ne "INF" && $hold >= $link_keep}] $hold
}

set order {}
set links [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold_margin* $name]} continue
  set end [link_end $inst]
  if {$end eq ""} continue
  dict set links $name $end
  lappend order [list $name [fast_delay $name]]
}
set link_removed 0
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry name delay
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set prune_end [dict get $links $name]
  set hold_with [get_property [get_pins [escaped $prune_end]] slack_min]
  set master    [[$inst getMaster] getName]
  lassign [take_out $inst link_check] gone hold_without
  puts $prune_table [join [list link $name $master $prune_end [format %.2f $delay] \
    [format %.2f $hold_with] [format %.2f $hold_without] [expr {$gone ? "removed" : "kept"}]] \t]
  incr link_removed $gone
}
puts [format "Hold prune: %d scan link delay cells, %d taken out, shift hold kept at %.1f ps" \
  [dict size $links] $link_removed $link_keep]

close $prune_table

global_connect
puts [format "Hold prune: setup at SS %.2f ps before, %.2f ps after; hold %.2f ps before, %.2f ps after" \
  $prune_setup_start [worst_slack -max -corner slow] $prune_hold_start [worst_slack -min]]
