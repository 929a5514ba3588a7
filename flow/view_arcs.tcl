# ============================================================================
# view_arcs.tcl : port arcs of the routed layout at one corner
# ============================================================================

# The views check compares each timing view with this table, which is timed
# apart from the view's writer, at the check's slew and load.
set ::env(CORNERS) $::env(VIEW_CORNER)
source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set corner  $::env(VIEW_CORNER)
set slew    $::env(VIEW_SLEW)
set load    $::env(VIEW_LOAD)
set table   $run_dir/final/bluebottle_mcf_${corner}_arcs.tsv

read_db $run_dir/6_final.odb
read_spef $run_dir/6_final.spef

# An arc counts from the clock edge at clk and holds no uncertainty. The
# tree is not marked built, so the helper names no reference register, the
# port delays count from that edge and no clock path is shared with the
# capture.
set ::no_driving_cell 1
source constraints/func.sdc
if {"-reference_pin" in $outside} {
  error "view arcs: port delays count from a register, not from clk"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

proc row {port arc values} {
  set fields [list $port $arc]
  foreach value $values {
    if {$value eq "-"} {
      lappend fields -
    } elseif {[string is double -strict $value]} {
      lappend fields [format %.3f $value]
    } else {
      error "view arcs: no $arc at $port"
    }
  }
  join $fields \t
}

# ----------------------------------------------------------------------------
# Clock tree, earliest and latest sink
# ----------------------------------------------------------------------------

set rows  {}
set sinks [all_registers -clock_pins]
set tree  {}
foreach edge {rise fall} {
  set source [get_property [get_ports clk] arrival_max_$edge]
  dict lappend tree min [expr {[tcl::mathfunc::min {*}[lmap pin $sinks { get_property $pin arrival_min_$edge }]] - $source}]
  dict lappend tree max [expr {[tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_$edge }]] - $source}]
}
lappend rows [row clk clock_tree_min [dict get $tree min]]
lappend rows [row clk clock_tree_max [dict get $tree max]]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Setup is the late data less the early clock plus the setup time, and hold
# the late clock plus the hold time less the early data, each the largest
# over the port's endpoints and read from its slack. An edge that reaches no
# check (the reset's assertion, a port held by the mode, an unread bit) has
# no arc in the view either.
set period [get_property [get_clocks clk] period]
set unconstrained {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port eq "clk"} {
    continue
  }
  set setup {}
  set hold  {}
  foreach edge {rise fall} {
    set late_slack  [get_property [get_ports $port] slack_max_$edge]
    set early_slack [get_property [get_ports $port] slack_min_$edge]
    if {[string is double -strict $late_slack] && abs($late_slack) < 1e6} {
      lappend setup [expr {$period - [get_property [get_ports $port] arrival_max_$edge] - $late_slack}]
    } else {
      lappend setup -
    }
    if {[string is double -strict $early_slack] && abs($early_slack) < 1e6} {
      lappend hold [expr {[get_property [get_ports $port] arrival_min_$edge] - $early_slack}]
    } else {
      lappend hold -
    }
  }
  if {$setup eq {- -} && $hold eq {- -}} {
    lappend unconstrained $port
    continue
  }
  lappend rows [row $port setup $setup]
  lappend rows [row $port hold $hold]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The late arrival takes the late clock and data, the early one the early.
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
  foreach side {max min} {
    lappend rows [row $port clock_to_output_$side [lmap edge {rise fall} {
      get_property [get_ports $port] arrival_${side}_$edge
    }]]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set output [open $table w]
puts $output "# bluebottle_mcf_${corner}_arcs.tsv : port arcs of 6_final at the $corner corner, from make liberty"
puts $output "# corner $corner slew $slew load $load"
puts $output "port\tarc\trise\tfall"
puts $output [join $rows \n]
close $output
puts "view arcs $corner: [llength $rows] arcs, [llength $unconstrained] inputs without arcs"
