# ============================================================================
# flow_gate.tcl : CI gate on the routed layout
# ============================================================================

source flow/libraries.tcl

set design     $::env(DESIGN_NAME)
set layout     $::env(GATE_LAYOUT)
set sdc_file   $::env(GATE_SDC)
set mode       $::env(GATE_MODE)
set pending    $::env(GATE_PENDING)
set work_dir   $::env(GATE_DIR)
set drc_files  $::env(GATE_DRC_REPORTS)
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Pending rows and item reports
# ----------------------------------------------------------------------------

# Keys are DESIGN:CHECK or DESIGN:CHECK:ITEM with * in DESIGN and ITEM. Rows
# without a colon belong to other scripts and are passed over.
set excuses {}
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason]} continue
    set parts [split $key :]
    if {[llength $parts] < 2} continue
    lassign $parts name check item
    if {$item eq ""} {
      set item *
    }
    if {[string match $name $design]} {
      lappend excuses [list $check $item $reason]
    }
  }
  close $handle
}

set passed 0
set failed 0
proc report_item {check item good figure} {
  global excuses passed failed
  set verdict [expr {$good ? "PASS" : "FAIL"}]
  if {!$good} {
    foreach excuse $excuses {
      lassign $excuse excuse_check excuse_item reason
      if {$excuse_check eq $check && [string match -nocase $excuse_item $item]} {
        set verdict PENDING
        append figure " (pending: $reason)"
        break
      }
    }
  }
  if {$verdict eq "FAIL"} {
    incr failed
  } else {
    incr passed
  }
  puts [format "flow_gate: %-8s %-32s %s" $verdict $check:$item $figure]
}

# A check that cannot run fails under its own item.
proc run_check {check item body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item $check $item 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

set loaded [expr {![catch {
  if {[string match *.def $layout]} {
    read_def $layout
  } else {
    read_db $layout
  }
} message]}]
if {!$loaded} {
  report_item layout read 0 "could not read $layout: [lindex [split $message \n] 0]"
  puts "flow_gate: $passed passed, $failed failed"
  exit 1
}
set block [ord::get_db_block]

# Warnings of the read are kept, so that a constraint that matches nothing
# fails the gate rather than scrolling past in the log.
set ::clock_tree_built 1
run_check sdc read {
  sta::redirect_string_begin
  set sdc_code [catch {source $sdc_file} sdc_message]
  set sdc_log [sta::redirect_string_end]
  set faults {}
  foreach line [split $sdc_log \n] {
    if {[regexp -nocase {not found|^\s*\[?error} $line]} {
      lappend faults [string trim $line]
    }
  }
  if {$sdc_code} {
    lappend faults "stopped: [lindex [split $sdc_message \n] 0]"
  }
  report_item sdc read [expr {[llength $faults] == 0}] \
    "[llength $faults] faults in [file tail $sdc_file][expr {[llength $faults] ? ": [first_names $faults]" : ""}]"
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

run_check constrained endpoints {
  set setup_file $work_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $setup_file
  set handle [open $setup_file]
  set listed [dict create]
  set text ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      dict set listed $text {}
    } elseif {$text ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      dict lappend listed $text $pin
    }
  }
  close $handle

  # Spare flops have their clock pins tied low, so check_setup counts them
  # as unclocked. A warning that names spare cells alone is passed.
  set warnings {}
  dict for {text pins} $listed {
    if {![llength $pins] || [llength [lsearch -all -inline -not $pins spare_*]]} {
      lappend warnings $text
    }
  }
  report_item constrained endpoints [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? [join $warnings " "] : "no unconstrained endpoint or unclocked register"}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

run_check placement cells {
  set placement_file $work_dir/check_placement.txt
  set legal [expr {![catch {check_placement -verbose -report_file_name $placement_file} message]}]
  report_item placement cells $legal [expr {$legal ? "legal" : [lindex [split $message \n] 0]}]
}

run_check macros placement {
  set die [$block getDieArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
              || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name outside the die"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend macros [list $name $box]
  }
  report_item macros placement [expr {[llength $faults] == 0}] \
    "[llength $macros] macros[expr {[llength $faults] ? ": [first_names $faults]" : ", inside the die and apart"}]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

run_check grid supply_pins {
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  report_item grid supply_pins [expr {[llength $loose] == 0}] \
    "$pins supply pins, [llength $loose] off their supply net[expr {[llength $loose] ? ": [first_names $loose]" : ""}]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

run_check routing unrouted {
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  report_item routing unrouted [expr {[llength $unrouted] == 0}] \
    "$routed nets routed, [llength $unrouted] without wires[expr {[llength $unrouted] ? ": [first_names $unrouted]" : ""}]"
}

# An empty report is a clean route. A report with text but no violation
# that can be read fails, because its format is then unknown.
foreach drc_file $drc_files {
  set item drc/[file rootname [file tail $drc_file]]
  run_check routing $item {
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
      error "[file tail $drc_file] holds text but no violation type"
    }
    report_item routing $item [expr {$count == 0}] "$count violations in [file tail $drc_file]"
  }
}

# ----------------------------------------------------------------------------
# Slack at both corners
# ----------------------------------------------------------------------------

set spef_file $work_dir/gate.spef
set extracted [expr {![catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
} message]}]

foreach {corner tag} {slow SS fast FF} {
  foreach {kind side} {setup -max hold -min} {
    set item $kind/$mode/$tag
    if {!$extracted} {
      report_item slack $item 0 "no parasitics, the extraction stopped: [lindex [split $message \n] 0]"
      continue
    }
    run_check slack $item {
      set slack [worst_slack $side -corner $corner]
      report_item slack $item [expr {$slack >= 0}] [format "worst %.2f ps" $slack]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "flow_gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
