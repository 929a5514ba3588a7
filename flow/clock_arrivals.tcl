# ============================================================================
# clock_arrivals.tcl : clock arrival of every sink split by tree part
# ============================================================================

set corner $::env(CLOCK_CORNER)
set tag    [dict get {slow SS fast FF} $corner]
set layout $::env(CLOCK_DEF)
set spef   [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" ? $::env(CLOCK_SPEF) \
              : "$::env(CLOCK_SPEF_DIR)/$tag.spef"}]
set table  $::env(CLOCK_TABLE)

foreach file [list $layout $spef $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    puts "clock_check: FAIL $corner: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Kit views of one corner
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

define_corners $corner
foreach flavour {RVT LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Layout, extraction and constraints
# ----------------------------------------------------------------------------

read_def $layout

# The extraction is read before and after the constraints, in sign-off's
# order, so that the port delays count from the same reference register.
read_spef $spef
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

source flow/clock_regions.tcl
clock_regions_init

# ----------------------------------------------------------------------------
# Arrivals along the tree
# ----------------------------------------------------------------------------

# Rising clock at a pin, midway between early and late, in ps
proc arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      dict set arrivals $name ""
    } else {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  dict get $arrivals $name
}
set arrivals [dict create]

# Clock pins of a cell
proc clock_inputs {cell} {
  lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set pin
  }
}

# Part of the tree that a cell's arc counts to
proc cell_part {name master} {
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match gate_balance_* $name]} {
    return balance
  }
  if {[string match port_leaf_* $name]} {
    return port
  }
  return buffer
}

# Stages from the clock port down to a sink pin, root first, as
# {cell master part cell_delay wire_delay}, the wire being the net from the
# stage's output to the next stage. The first entry is the port itself.
proc stages {sink} {
  set stages {}
  set pin $sink
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "clock_check: [get_full_name $pin] has no net"
    }
    set net_name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set wire_end [arrival $pin]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "clock_check: no single driver of $net_name"
      }
      set start [arrival [sta::get_port_pin_error port $port]]
      set stages [linsert $stages 0 [list [get_full_name $port] port root $start [expr {$wire_end - $start}]]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      error "clock_check: no clock input on $cell_name"
    }
    set out [arrival $driver]
    set stages [linsert $stages 0 [list $cell_name $master [cell_part $cell_name $master] \
      [expr {$out - [arrival $input]}] [expr {$wire_end - $out}]]]
    set pin $input
  }
  return $stages
}

# ----------------------------------------------------------------------------
# Port registers, as sign-off finds them
# ----------------------------------------------------------------------------

# Registers at the end of a timed path from a data input, and registers that
# start a path to an output with an output delay. Clock sources and constant
# ports carry no timed path, so they add nothing.
set port_registers [dict create]
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]} continue
  set port
}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  foreach clock_pin [clock_inputs $cell] {
    dict set port_registers [get_full_name $clock_pin] input
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  if {[dict exists $port_registers $name]} {
    dict set port_registers $name both
  } else {
    dict set port_registers $name output
  }
}

# South edge: scan chain ends, the reset synchronizer and the registers
# behind the reset and test mode ports
set south_edge [dict create]
foreach pin [get_fanout -from [get_ports {scan_in[*]}] -flat -endpoints_only] {
  foreach clock_pin [clock_inputs [get_cells -of_objects $pin]] {
    dict set south_edge [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [get_ports {scan_out[*]}] -flat -startpoints_only] {
  dict set south_edge [get_full_name $pin] 1
}
foreach port {rst_n test_mode} {
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all] {
    foreach clock_pin [clock_inputs [get_cells -of_objects $pin]] {
      dict set south_edge [get_full_name $clock_pin] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks: register clock pins and SRAM clock pins
# ----------------------------------------------------------------------------

# Sinks as sign-off counts them: clock pins of rising-edge registers with an
# arrival, clock gates and macros left out. SRAM clock pins are listed
# apart.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend sinks [list $pin sram]
  } else {
    lappend sinks [list $pin register]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $macros} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [lsearch -exact -index 0 $sinks $pin] < 0} {
      lappend sinks [list $pin sram]
    }
  }
}

set output [open $table w]
puts $output "# corner $corner"
puts $output [format "# mean %.4f" [mean_clock_arrival clk $corner]]
puts $output [join {pin kind region x y port south_edge gate arrival root upper gate_arc leaf balance port_cells wire stages} \t]
set counted 0
set unreached {}
foreach entry $sinks {
  lassign $entry pin kind
  set name [get_full_name $pin]
  set total [arrival $pin]
  if {$total eq ""} {
    lappend unreached $name
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set path [stages $pin]
  set gate_at -1
  set index 0
  foreach stage $path {
    if {[lindex $stage 2] eq "gate"} {
      set gate_at $index
    }
    incr index
  }

  # Buffers above the gate are the upper tree and those below it the leaf
  # levels. Without a gate the last buffer is the leaf level.
  set last_buffer -1
  set index 0
  foreach stage $path {
    if {[lindex $stage 2] eq "buffer"} {
      set last_buffer $index
    }
    incr index
  }
  set parts [dict create root 0.0 upper 0.0 gate 0.0 leaf 0.0 balance 0.0 port 0.0 wire 0.0]
  set gate_name ungated
  set index 0
  foreach stage $path {
    lassign $stage cell master part delay wire
    dict set parts wire [expr {[dict get $parts wire] + $wire}]
    if {$index <= 1} {
      set part root
    } elseif {$part eq "buffer"} {
      if {$gate_at >= 0} {
        set part [expr {$index < $gate_at ? "upper" : "leaf"}]
      } else {
        set part [expr {$index == $last_buffer ? "leaf" : "upper"}]
      }
    }
    if {$part eq "gate"} {
      set gate_name $cell
    }
    dict set parts $part [expr {[dict get $parts $part] + $delay}]
    incr index
  }
  set port_kind [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
  set edge [dict exists $south_edge $name]
  set summary [join [lmap stage $path {
    lassign $stage cell master part delay wire
    format "%s:%s:%.2f:%.2f" $cell $master $delay $wire
  }] " "]
  set line [list $name $kind [clock_region $x $y] [format %.2f $x] [format %.2f $y] $port_kind $edge $gate_name \
    [format %.3f $total]]
  foreach part {root upper gate leaf balance port wire} {
    lappend line [format %.3f [dict get $parts $part]]
  }
  lappend line $summary
  puts $output [join $line \t]
  incr counted
}
close $output

if {[llength $unreached]} {
  puts "clock_check: [llength $unreached] sinks without a rising clock arrival: [join [lrange $unreached 0 9] {, }]"
}
puts [format "clock_check: %s corner, %d sinks, %d port registers, mean arrival %.1f ps, table %s" \
  $corner $counted [dict size $port_registers] [mean_clock_arrival clk $corner] $table]
