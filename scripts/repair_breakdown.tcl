# ============================================================================
# repair_breakdown.tcl : setup-repair buffers by stage, tree and unit
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set top     [expr {[info exists ::env(REPAIR_TOP)] ? $::env(REPAIR_TOP) : 25}]
set out_dir [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : $run_dir}]
file mkdir $out_dir

# Typical views for power, where the session defines that corner
if {"typical" in $corners} {
  foreach vt $vts {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    read_liberty -corner typical $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty -corner typical $lib_dir/$macro.lib
  }
}

read_db $run_dir/6_final.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $run_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Stage DEFs
# ----------------------------------------------------------------------------

# Every component line must parse and the count must match the section's
# header, so that a cut or foreign DEF fails here rather than counting low.
proc def_components {file} {
  if {![file exists $file]} {
    error "repair_breakdown: no DEF $file"
  }
  set channel [open $file]
  set names [dict create]
  set declared -1
  set inside 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {!$inside} {
      if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set inside 2
      break
    }
    if {![regexp {^\s*- (\S+) (\S+) .*;\s*$} $line -> name master]} {
      close $channel
      error "repair_breakdown: $file line $number not parsed: $line"
    }
    dict set names [string map {\\ {}} $name] $master
  }
  close $channel
  if {$inside != 2} {
    error "repair_breakdown: $file has no complete COMPONENTS section"
  }
  if {[dict size $names] != $declared} {
    error "repair_breakdown: $file lists [dict size $names] components against $declared declared"
  }
  return $names
}

# The finished layout's DEF must hold every cell of its database, so that
# the stages below are read from the same run.
set stages {place 2_place cts 3_cts groute 4_groute route 5_route close 5_close finish 6_final}
set stage_names {}
set stage_components [dict create]
foreach {name file} $stages {
  lappend stage_names $name
  dict set stage_components $name [def_components $run_dir/$file.def]
  puts [format "repair_breakdown: %-6s %s.def, %d components" $name $file [dict size [dict get $stage_components $name]]]
}
foreach inst [$block getInsts] {
  if {![dict exists [dict get $stage_components finish] [string map {\\ {}} [$inst getName]]]} {
    error "repair_breakdown: [$inst getName] is in 6_final.odb but not in 6_final.def"
  }
}

# ----------------------------------------------------------------------------
# Repair cells
# ----------------------------------------------------------------------------

# Setup repair names its buffers and inverters rebuffer<n>. Hold repair may
# reuse that name for a delay cell, which counts as a hold cell.
proc is_repair {inst} {
  expr {[regexp {^rebuffer\d+$} [$inst getName]] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set repair_cells {}
set hold_named 0
foreach inst [$block getInsts] {
  if {[is_repair $inst]} {
    lappend repair_cells $inst
  } elseif {[regexp {^rebuffer\d+$} [$inst getName]]} {
    incr hold_named
  }
}
if {![llength $repair_cells]} {
  error "repair_breakdown: no setup-repair cells in 6_final.odb"
}

# A cell was made by the first stage from which every later DEF lists it,
# so that a name freed and used again is counted where it came back.
proc made_by {name} {
  global stage_names stage_components
  set made ""
  foreach name_of_stage [lreverse $stage_names] {
    if {![dict exists [dict get $stage_components $name_of_stage] $name]} break
    set made $name_of_stage
  }
  return $made
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A tree is the set of repair cells that hang below one original net. Its
# root is found by walking up through repair cells to the first other driver.
proc root_net {inst} {
  set net [[$inst findITerm A] getNet]
  set depth 1
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repair [$driver getInst]]} {
      return [list $net $depth]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  error "repair_breakdown: [$inst getName] has no input net"
}

# Hold cells that came later can stand between a tree and its driver, and a
# port reaches its logic through the port buffer, so the source of a root
# net is sought behind both.
proc is_hold {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold\d+$} [$inst getName]]}
}

proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
      }
      return none
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![regexp {^input\d+$} [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Registers of one bus or array, with their indices dropped
proc family_of {name} {
  regsub -all {\[\d+\]} [lindex [split [string map {\\ {}} $name] $] 0] {[*]} family
  return $family
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

set tree_cells [dict create]
set tree_depth [dict create]
set tree_nets  [dict create]
foreach inst $repair_cells {
  lassign [root_net $inst] net depth
  set root [$net getName]
  dict lappend tree_cells $root $inst
  dict set tree_nets $root $net
  if {![dict exists $tree_depth $root] || $depth > [dict get $tree_depth $root]} {
    dict set tree_depth $root $depth
  }
}

# Loads of a tree: every input pin and port past its repair cells.
proc tree_loads {root_net cells} {
  set loads {}
  set nets [list $root_net]
  foreach inst $cells {
    lappend nets [[$inst findITerm Y] getNet]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repair [$iterm getInst]]} {
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads port:[$bterm getName]
    }
  }
  return $loads
}

# Register and macro families that a tree serves: the named ones among its
# loads, else those reached forward through at most a few levels of logic.
proc served_families {loads} {
  set units [dict create]
  set frontier {}
  foreach load $loads {
    lassign $load load pin
    if {[string match port:* $load]} {
      dict incr units port
      continue
    }
    # Scan links say nothing of what the tree was built for.
    if {$pin in {SI SE}} continue
    set unit [unit_of [$load getName]]
    if {$unit ne ""} {
      dict incr units [family_of [$load getName]]
    } else {
      lappend frontier $load
    }
  }
  set seen [dict create]
  for {set level 0} {$level < 6 && [dict size $units] == 0 && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      if {[dict exists $seen [$inst getName]] || [dict size $seen] > 4000} continue
      dict set seen [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          set unit [unit_of [[$sink getInst] getName]]
          if {$unit ne ""} {
            dict incr units [family_of [[$sink getInst] getName]]
          } else {
            lappend next [$sink getInst]
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          dict incr units port
        }
      }
    }
    set frontier $next
  }
  return $units
}

proc main_unit {units} {
  set best none
  set most 0
  dict for {unit count} $units {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Original driver of a root net: a port, or a cell and its pin.
proc root_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    return [list [$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    return [list port:[$bterm getName] port ""]
  }
  return [list none none ""]
}

# Setup slack of a tree: the worst through its root net, at the first
# corner, with its buffers in place.
proc tree_slack {net} {
  global corners
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  } else {
    set pin [get_ports [string map {[ \\[ ] \\]} [[lindex [$net getBTerms] 0] getName]]]
  }
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner [lindex $corners 0]] 0]
  expr {$path eq "" ? "inf" : [$path slack] * 1e12}
}

# Inner corner of the notch, where the L's two arms meet
set die_box [$block getDieArea]
set inner_x [expr {[$die_box xMax] / double($dbu)}]
set inner_y [expr {[$die_box yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [expr {[lindex $point 0] / double($dbu)}]
  set y [expr {[lindex $point 1] / double($dbu)}]
  if {$x > 0 && $x < $inner_x} { set inner_x $x }
  if {$y > 0 && $y < $inner_y} { set inner_y $y }
}

# Classes, first match: ports, the seeds and their lane copies, the patch
# rows into the SAD lane inputs, trees that reach into both arms of the L
# (around the notch's corner), SRAM pins, other long trees (over 100 um of
# half perimeter), drivers of size x1 or smaller, and the rest.
proc tree_class {source served master x0 y0 x1 y1} {
  global inner_x inner_y
  set source [string map {\\ {}} $source]
  if {[string match port:* $source]} {
    return port
  }
  if {[regexp {^u_cluster\.(seed|held)_[xy]} $source] || [regexp {^u_cluster\.seed_[xy]} $served]} {
    return seeds
  }
  if {[regexp {\.align_q} $source] || [regexp {^u_sad_array\..*patch_lane_q} $served]} {
    return patch_lanes
  }
  if {$x1 > $inner_x + 5 && $y1 > $inner_y + 5} {
    return notch_corner
  }
  if {[string match *.u_ram $served]} {
    return sram_pins
  }
  if {$x1 - $x0 + $y1 - $y0 > 100} {
    return long_wire
  }
  if {[regexp {x(1|p\d+)_} $master]} {
    return weak_driver
  }
  return other
}

# Spread of a tree: the bounding box of its driver and loads, in um.
proc tree_box {net loads} {
  set xs {}
  set ys {}
  set driver [$net getFirstOutput]
  set insts $loads
  if {$driver ne "NULL"} {
    lappend insts [$driver getInst]
  }
  foreach inst $insts {
    set inst [lindex $inst 0]
    if {[string match port:* $inst]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  global dbu
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] \
    [expr {[lindex $xs end] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

# The power of each cell is read at the power corner when the register
# activities of the workload run are given. Without them the columns are
# left out, since the default activity is no measure of the workload.
set power_corner ""
set cell_power [dict create]
set cell_internal [dict create]
if {[info exists ::env(REPAIR_ACTIVITY)] && $::env(REPAIR_ACTIVITY) ne ""} {
  set power_corner [sta::find_corner $::env(REPAIR_POWER_CORNER)]
  if {$power_corner eq "NULL" || $power_corner eq ""} {
    error "repair_breakdown: no corner $::env(REPAIR_POWER_CORNER)"
  }
  # Register outputs, macro read data and input ports take their toggle
  # rates from the workload run, and the logic between them is propagated.
  set channel [open $::env(REPAIR_ACTIVITY)]
  set annotated 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    set line [string map {\\ {}} $line]
    switch -- [lindex $line 0] {
      register {
        lassign $line kind name rate
        set pattern [string map {[ \\[ ] \\]} $name]
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == output"] {
          set_power_activity -pins $pin -activity $rate -duty 0.5
          incr annotated
        }
      }
      macro {
        lassign $line kind name pin rate
        set_power_activity -pins [get_pins [string map {[ \\[ ] \\]} $name/$pin]] -activity $rate -duty 0.5
        incr annotated
      }
      port {
        lassign $line kind name rate
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {$port ne "" && [get_property $port direction] eq "input"} {
          set_power_activity -input_ports $port -activity $rate -duty 0.5
          incr annotated
        }
      }
      default {
        close $channel
        error "repair_breakdown: activity line not parsed: $line"
      }
    }
  }
  close $channel
  puts "repair_breakdown: $annotated pins take the workload's activity"
  foreach inst $repair_cells {
    set parts [sta::instance_power [get_cells [$inst getName]] $power_corner]
    dict set cell_power [$inst getName] [lindex $parts 3]
    dict set cell_internal [$inst getName] [lindex $parts 0]
  }
  set design [sta::design_power $power_corner]
  report_power -corner $::env(REPAIR_POWER_CORNER)
}

# ----------------------------------------------------------------------------
# Figures of each tree
# ----------------------------------------------------------------------------

set trees {}
set stage_count [dict create]
set stage_area  [dict create]
set unit_count  [dict create]
set unit_area   [dict create]
set unit_power  [dict create]
set unit_trees  [dict create]
set cell_report [open $out_dir/repair_cells.csv w]
puts $cell_report "cell,master,area,stage,root_net,depth,power_uw,internal_uw"
dict for {root cells} $tree_cells {
  set net [dict get $tree_nets $root]
  set loads [tree_loads $net $cells]
  set families [served_families $loads]
  set served [main_unit $families]
  set units [dict create]
  dict for {family count} $families {
    set unit [expr {$family eq "port" ? "port" : [unit_of $family]}]
    dict incr units $unit $count
  }
  set unit [main_unit $units]
  lassign [root_driver $net] driver master pin
  set source [source_of $net]
  if {$unit eq "none" || $unit eq "port"} {
    set driver_unit [unit_of $source]
    set unit [expr {$driver_unit ne "" ? $driver_unit : $unit}]
  }
  set area 0.0
  set power 0.0
  set buffers 0
  set inverters 0
  set by_stage [dict create]
  foreach inst $cells {
    set name [$inst getName]
    set made [made_by $name]
    set cell [cell_area $inst]
    set area [expr {$area + $cell}]
    set watts [expr {[dict exists $cell_power $name] ? [dict get $cell_power $name] : 0.0}]
    set power [expr {$power + $watts}]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
    } else {
      incr inverters
    }
    dict incr by_stage $made
    dict incr stage_count $made
    dict set stage_area $made [expr {([dict exists $stage_area $made] ? [dict get $stage_area $made] : 0.0) + $cell}]
    set internal [expr {[dict exists $cell_internal $name] ? [dict get $cell_internal $name] : 0.0}]
    puts $cell_report [format "%s,%s,%.4f,%s,%s,%d,%.4f,%.4f" $name [[$inst getMaster] getName] $cell $made $root \
      [lindex [root_net $inst] 1] [expr {$watts * 1e6}] [expr {$internal * 1e6}]]
  }
  set slack [tree_slack $net]
  set fanout [llength $loads]
  set sinks [llength [lsort -unique [lmap load $loads {lindex $load 0}]]]
  lassign [tree_box $net $loads] x0 y0 x1 y1
  dict incr unit_count $unit [llength $cells]
  dict incr unit_trees $unit
  dict set unit_area  $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  dict set unit_power $unit [expr {([dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0) + $power}]
  set stage_text {}
  foreach name_of_stage $stage_names {
    if {[dict exists $by_stage $name_of_stage]} {
      lappend stage_text "$name_of_stage=[dict get $by_stage $name_of_stage]"
    }
  }
  lappend trees [list $root [llength $cells] $area $power $buffers $inverters $fanout $sinks \
    [dict get $tree_depth $root] $unit $driver $master $pin $x0 $y0 $x1 $y1 [join $stage_text " "] \
    [join [lsort [dict keys $units]] " "] $source $served [dict size $families] $slack \
    [tree_class $source $served $master $x0 $y0 $x1 $y1]]
}
close $cell_report

set tree_report [open $out_dir/repair_trees.csv w]
puts $tree_report "root_net,cells,area,power_uw,buffers,inverters,fanout,sink_cells,depth,unit,driver,driver_master,driver_pin,source,x_min,y_min,x_max,y_max,stages,units_served,family_served,families,slack_ps,class"
foreach tree [lsort -integer -decreasing -index 1 $trees] {
  lassign $tree root count area power buffers inverters fanout sinks depth unit driver master pin x0 y0 x1 y1 made units \
    source served families slack class
  puts $tree_report [format "%s,%d,%.4f,%.4f,%d,%d,%d,%d,%d,%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%s,%s,%s,%d,%.1f,%s" \
    $root $count $area [expr {$power * 1e6}] $buffers $inverters $fanout $sinks $depth $unit $driver $master $pin \
    [string map {\\ {}} $source] $x0 $y0 $x1 $y1 $made $units $served $families $slack $class]
}
close $tree_report

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set total_area 0.0
set total_power 0.0
foreach tree $trees {
  set total_area [expr {$total_area + [lindex $tree 2]}]
  set total_power [expr {$total_power + [lindex $tree 3]}]
}

set output [open $out_dir/repair_breakdown.txt w]
foreach channel [list stdout $output] {
  puts $channel [format "repair_breakdown: %s, %d setup-repair cells of %.1f um2 in %d trees, %d hold cells named alike left out" \
    6_final [llength $repair_cells] $total_area [llength $trees] $hold_named]
  if {$power_corner ne ""} {
    puts $channel [format "repair_breakdown: %.3f mW of %.3f mW in the design at corner %s" \
      [expr {$total_power * 1e3}] [expr {[lindex $design 3] * 1e3}] $::env(REPAIR_POWER_CORNER)]
  }

  puts $channel ""
  puts $channel [format "%-8s %8s %10s" stage cells um2]
  foreach name_of_stage $stage_names {
    set count [expr {[dict exists $stage_count $name_of_stage] ? [dict get $stage_count $name_of_stage] : 0}]
    set area [expr {[dict exists $stage_area $name_of_stage] ? [dict get $stage_area $name_of_stage] : 0.0}]
    puts $channel [format "%-8s %8d %10.1f" $name_of_stage $count $area]
  }

  puts $channel ""
  puts $channel [format "%-14s %8s %8s %10s %10s" unit trees cells um2 uW]
  foreach unit [lsort [dict keys $unit_count]] {
    puts $channel [format "%-14s %8d %8d %10.1f %10.1f" $unit [dict get $unit_trees $unit] [dict get $unit_count $unit] \
      [dict get $unit_area $unit] [expr {[dict get $unit_power $unit] * 1e6}]]
  }

set orders {"by count" 1 "by area" 2}
  if {$power_corner ne ""} {
    lappend orders "by power" 3
  }
  puts $channel ""
  puts $channel [format "%-14s %8s %8s %10s %10s %8s %8s %8s" class trees cells um2 uW place cts groute]
  foreach class {port seeds patch_lanes notch_corner sram_pins long_wire weak_driver other} {
    set row [list 0 0 0.0 0.0]
    set made [dict create]
    foreach tree $trees {
      if {[lindex $tree 23] ne $class} continue
      lset row 0 [expr {[lindex $row 0] + 1}]
      lset row 1 [expr {[lindex $row 1] + [lindex $tree 1]}]
      lset row 2 [expr {[lindex $row 2] + [lindex $tree 2]}]
      lset row 3 [expr {[lindex $row 3] + [lindex $tree 3]}]
      foreach part [lindex $tree 17] {
        lassign [split $part =] name_of_stage count
        dict incr made $name_of_stage $count
      }
    }
    set by_stage {}
    foreach name_of_stage {place cts groute} {
      lappend by_stage [expr {[dict exists $made $name_of_stage] ? [dict get $made $name_of_stage] : 0}]
    }
    puts $channel [format "%-14s %8d %8d %10.1f %10.1f %8d %8d %8d" $class {*}[lrange $row 0 2] \
      [expr {[lindex $row 3] * 1e6}] {*}$by_stage]
  }

  # Slack of each tree with its buffers, at the first corner
  puts $channel ""
  puts $channel [format "%-14s %8s %8s %10s" "slack ps" trees cells uW]
  foreach {low high} {-inf 10 10 40 40 100 100 inf} {
    set row [list 0 0 0.0]
    foreach tree $trees {
      set slack [lindex $tree 22]
      if {$slack < $low || $slack >= $high} continue
      lset row 0 [expr {[lindex $row 0] + 1}]
      lset row 1 [expr {[lindex $row 1] + [lindex $tree 1]}]
      lset row 2 [expr {[lindex $row 2] + [lindex $tree 3]}]
    }
    puts $channel [format "%-14s %8d %8d %10.1f" "$low to $high" {*}[lrange $row 0 1] [expr {[lindex $row 2] * 1e6}]]
  }

  foreach {title index} $orders {
    puts $channel ""
    puts $channel "Trees $title"
    puts $channel [format "%-12s %6s %8s %8s %6s %5s %7s %-12s %-14s %-44s %-12s %s" root_net cells um2 uW fanout depth slack class unit source driver stages]
    foreach tree [lrange [lsort -real -decreasing -index $index $trees] 0 [expr {$top - 1}]] {
      lassign $tree root count area power buffers inverters fanout sinks depth unit driver master pin
      puts $channel [format "%-12s %6d %8.2f %8.2f %6d %5d %7.1f %-12s %-14s %-44s %-12s %s" $root $count $area \
        [expr {$power * 1e6}] $fanout $depth [lindex $tree 22] [lindex $tree 23] $unit \
        [string map {\\ {}} [lindex $tree 19]] [string map {_ASAP7_75t {}} $master] [lindex $tree 17]]
    }
  }
}
close $output
