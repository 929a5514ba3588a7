# ============================================================================
# hold_breakdown.tcl : hold cells by endpoint class and cause
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set stage   [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set margin  $::env(HOLD_SLACK_MARGIN)

read_db $run_dir/$stage.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# The routed stages are timed on their extraction, the others on estimates.
if {[file exists $run_dir/$stage.spef]} {
  read_spef -corner slow $run_dir/$stage.spef
  read_spef -corner fast $run_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Delay cells are free to hold repair alone. Buffers that it inserts carry
# its name.
proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

set hold_cells {}
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Pins that each hold cell serves
# ----------------------------------------------------------------------------

# A served pin is the first pin past the hold cells: a register, macro, port
# or the input of another cell, which takes the class of the endpoint behind
# it.
proc served_pins {inst} {
  set pins {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set next [$sink getInst]
      if {[is_hold_cell $next]} {
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      } else {
        lappend pins "[$next getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  return [lsort -unique $pins]
}

set pin_cells [dict create]
set cell_pins [dict create]
foreach inst $hold_cells {
  set pins [served_pins $inst]
  dict set cell_pins [$inst getName] $pins
  foreach pin $pins {
    dict lappend pin_cells $pin [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Clock leaf and gate of a register
# ----------------------------------------------------------------------------

# The leaf is the clock net at the register, the gate the nearest clock gate
# above it (or none).
proc clock_branch {inst} {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
        || [[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
      set net [$iterm getNet]
      break
    }
  }
  if {$net eq "NULL"} {
    return [list none none]
  }
  set leaf [$net getName]
  set gate none
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [[$driver getInst] getName]
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $leaf $gate]
}

# ----------------------------------------------------------------------------
# Worst early path through each served pin
# ----------------------------------------------------------------------------

# Slack without hold cells is the slack less their delay on the path. The
# clock skew is the capture arrival less the launch arrival, with the
# common path's pessimism taken off.
proc path_figures {pin_name corner uncertainty} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return {}
  }
  set paths [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set hold_delay 0.0
  set logic 0
  set previous ""
  set points [get_property $path points]
  set last [expr {[llength $points] - 1}]
  set index 0
  foreach point $points {
    set point_pin [get_property $point pin]
    set arrival [expr {[get_property $point arrival]}]
    if {$index > 0 && $index < $last && ![get_property $point_pin is_port]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $point_pin]]]
      if {$inst ne "NULL"} {
        if {[is_hold_cell $inst] && [get_property $point_pin direction] eq "output"} {
          set hold_delay [expr {$hold_delay + $arrival - $previous}]
        } elseif {![is_buffer $inst]} {
          set logic 1
        }
      }
    }
    set previous $arrival
    incr index
  }
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set launch [expr {([$path clk_skew] + [$path target_clk_delay] + [$path crpr]) * 1e12 + $uncertainty}]
  set skew [expr {$capture + [$path crpr] * 1e12 - $launch}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list slack $slack hold_delay $hold_delay without [expr {$slack - $hold_delay}] logic $logic \
    skew $skew start $start end $end corner $corner]
}

# The corner that leaves a pin the least slack without its hold cells is
# the one that asked for them.
set figures [dict create]
dict for {pin cells} $pin_cells {
  set worst {}
  foreach corner {slow fast} {
    set found [path_figures $pin $corner 8.0]
    if {$found ne "" && ($worst eq "" || [dict get $found without] < [dict get $worst without])} {
      set worst $found
    }
  }
  dict set figures $pin $worst
}

# Again without derates and uncertainty, for the slack of the nominal path
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_clock_uncertainty -hold 0 [get_clocks clk]
set nominal [dict create]
dict for {pin cells} $pin_cells {
  set full [dict get $figures $pin]
  dict set nominal $pin [expr {$full eq "" ? "" : [path_figures $pin [dict get $full corner] 0.0]}]
}

# ----------------------------------------------------------------------------
# Class and cause of each served pin
# ----------------------------------------------------------------------------

proc pin_class {pin_name end} {
  set block [ord::get_db_block]
  if {[$block findBTerm $pin_name] ne "NULL"} {
    return port
  }
  set pin [lindex [split $pin_name /] end]
  set inst [$block findInst [string range $pin_name 0 end-[expr {[string length $pin] + 1}]]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    switch -- $pin {
      SI      {return scan}
      D       {return data}
      default {return other}
    }
  }
  # A logic input takes the class of the endpoint behind it.
  if {[$block findBTerm $end] ne "NULL"} {
    return port
  }
  if {[regexp {/SI$} $end]} {
    return scan
  }
  if {[regexp {/D$} $end]} {
    return data
  }
  return other
}

proc instance_of {pin_name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $pin_name] ne "NULL"} {
    return NULL
  }
  set pin [lindex [split $pin_name /] end]
  return [$block findInst [string range $pin_name 0 end-[expr {[string length $pin] + 1}]]]
}

set classes {scan data sram port other}
set causes  {needless port_input early_sram gate_skew leaf_skew margin pessimism direct short_logic}
set report [open $run_dir/hold_endpoints.csv w]
puts $report "pin,class,cause,corner,hold_cells,slack,slack_without,nominal_without,nominal_skew,logic,start,launch_leaf,capture_leaf,launch_gate,capture_gate"
set pin_cause [dict create]
set endpoint_count [dict create]
dict for {pin cells} $pin_cells {
  set full [dict get $figures $pin]
  set bare [dict get $nominal $pin]
  if {$full eq "" || $bare eq ""} {
    set class [pin_class $pin ""]
    set cause needless
    set without ""
    puts $report "$pin,$class,$cause,,[llength $cells],,,,,,,,,,"
  } else {
    set class [pin_class $pin [dict get $full end]]
    set without [dict get $full without]
    set nominal_without [dict get $bare without]
    set skew [dict get $bare skew]
    set start [instance_of [dict get $full start]]
    set end [instance_of [dict get $full end]]
    lassign [expr {$start ne "NULL" ? [clock_branch $start] : {port port}}] launch_leaf launch_gate
    lassign [expr {$end ne "NULL" ? [clock_branch $end] : {port port}}] capture_leaf capture_gate
    # Causes in order: none left, port budget, early SRAM clock, skew that
    # alone asks for the cells, the margin alone, uncertainty and derates,
    # and then paths too short at zero skew.
    if {$without >= $margin} {
      set cause needless
    } elseif {$start eq "NULL"} {
      set cause port_input
    } elseif {[[$start getMaster] isBlock]} {
      set cause early_sram
    } elseif {$skew > 0 && $without + $skew >= $margin} {
      set cause [expr {$launch_gate ne $capture_gate ? "gate_skew" : "leaf_skew"}]
    } elseif {$without >= 0} {
      set cause margin
    } elseif {$nominal_without >= 0} {
      set cause pessimism
    } elseif {![dict get $full logic]} {
      set cause direct
    } else {
      set cause short_logic
    }
    puts $report [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%d,%s,%s,%s,%s,%s" $pin $class $cause \
      [dict get $full corner] [llength $cells] [dict get $full slack] $without $nominal_without $skew [dict get $full logic] \
      [dict get $full start] $launch_leaf $capture_leaf $launch_gate $capture_gate]
  }
  dict set pin_cause $pin [list $class $cause $without]
  dict incr endpoint_count "$class $cause"
}
close $report

# ----------------------------------------------------------------------------
# Stage that inserted each hold cell
# ----------------------------------------------------------------------------

# A cell belongs to the first stage whose DEF lists it, and to routing if
# neither does. Without those DEFs the table is left out.
set stage_of [dict create]
foreach {earlier file} [list cts $run_dir/3_cts.def groute $run_dir/4_groute.def] {
  if {![file exists $file]} continue
  set channel [open $file]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*- (\S+) } $line -> name] && [dict exists $cell_pins $name] \
        && ![dict exists $stage_of $name]} {
      dict set stage_of $name $earlier
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Hold cells by the class and cause of what they serve
# ----------------------------------------------------------------------------

# A cell that serves several pins counts under the one with the least slack
# without hold cells.
set cell_count [dict create]
set stage_count [dict create]
set cell_report [open $run_dir/hold_cells.csv w]
puts $cell_report "cell,master,stage,class,cause"
dict for {name pins} $cell_pins {
  set class other
  set cause needless
  set least ""
  foreach pin $pins {
    lassign [dict get $pin_cause $pin] pin_class pin_cause_name without
    if {$least eq "" || ($without ne "" && $without < $least)} {
      lassign [list $pin_class $pin_cause_name $without] class cause least
    }
  }
  set inserted [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "route"}]
  dict incr cell_count "$class $cause"
  dict incr stage_count "$inserted $cause"
  puts $cell_report "$name,[[[$block findInst $name] getMaster] getName],$inserted,$class,$cause"
}
close $cell_report

# ----------------------------------------------------------------------------
# Scan links across leaves
# ----------------------------------------------------------------------------

set links 0
set crossing 0
set crossing_gates 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set previous [[$net getFirstOutput] getInst]
  if {![string match SDF* [[$previous getMaster] getName]]} continue
  incr links
  lassign [clock_branch $previous] launch_leaf launch_gate
  lassign [clock_branch $inst] capture_leaf capture_gate
  if {$launch_leaf ne $capture_leaf} {
    incr crossing
  }
  if {$launch_gate ne $capture_gate} {
    incr crossing_gates
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set output [open $run_dir/hold_breakdown.txt w]
foreach channel [list stdout $output] {
  puts $channel [format "hold_breakdown: %s, %d hold cells of %.1f um2, %d pins served, margin %s ps" \
    $stage [llength $hold_cells] $hold_area [dict size $pin_cells] $margin]
  puts $channel [format "hold_breakdown: %d scan links, %d across clock leaves, %d across clock gates" \
    $links $crossing $crossing_gates]
  set tables [list "pins served" $endpoint_count $classes "hold cells" $cell_count $classes]
  if {[dict size $stage_of]} {
    lappend tables "by stage" $stage_count {cts groute route}
  }
  foreach {title counts rows} $tables {
    puts $channel ""
    puts -nonewline $channel [format "%-12s" $title]
    foreach cause $causes {
      puts -nonewline $channel [format " %11s" $cause]
    }
    puts $channel [format " %8s" total]
    set column_totals [dict create]
    foreach class $rows {
      puts -nonewline $channel [format "%-12s" $class]
      set row 0
      foreach cause $causes {
        set count [expr {[dict exists $counts "$class $cause"] ? [dict get $counts "$class $cause"] : 0}]
        puts -nonewline $channel [format " %11d" $count]
        incr row $count
        dict incr column_totals $cause $count
      }
      puts $channel [format " %8d" $row]
    }
    puts -nonewline $channel [format "%-12s" total]
    set all 0
    foreach cause $causes {
      puts -nonewline $channel [format " %11d" [dict get $column_totals $cause]]
      incr all [dict get $column_totals $cause]
    }
    puts $channel [format " %8d" $all]
  }
}
close $output
