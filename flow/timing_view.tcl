# ============================================================================
# timing_view.tcl : Liberty view of the block at one corner
# ============================================================================

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. The constraints have no driving cell, which would
# be counted into every arc.
set ::env(CORNERS) $::env(VIEW_CORNER)
source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set corner  $::env(VIEW_CORNER)
set view    $run_dir/final/bluebottle_mcf_$corner.lib

read_db $run_dir/6_final.odb
read_spef $run_dir/6_final.spef
set ::no_driving_cell 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name bluebottle_mcf_$corner $view.raw

# The mean arrival is the latency that the port budgets count from, and the
# one that the SoC's tree balances to. The clock tree path arcs give the
# earliest and the latest sink, SRAMs included.
set arrival [format %.2f [mean_clock_arrival clk]]

# ----------------------------------------------------------------------------
# Clock-to-output and clock tree delays, derated and not
# ----------------------------------------------------------------------------

# The writer puts the session's early and late derates into the setup and
# hold arcs, but writes the clock-to-output and clock tree path arcs without
# them. Those tables are scaled below by each delay timed here with the
# derates over the same delay without them, so that the late arc takes the
# late clock and data and the early arc the early ones.
proc clock_delays {} {
  set delays {}
  foreach port [all_outputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set delays [get_full_name $port] $side $edge [get_property $port arrival_${side}_$edge]
      }
    }
  }

  set sinks [all_registers -clock_pins]
  foreach edge {rise fall} {
    set source [get_property [get_ports clk] arrival_max_$edge]
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks { get_property $pin arrival_min_$edge }]]
    set latest   [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_$edge }]]
    dict set delays clk min $edge [expr {$earliest - $source}]
    dict set delays clk max $edge [expr {$latest - $source}]
  }
  return $delays
}

set derated [clock_delays]
unset_timing_derate
set plain [clock_delays]

set scale {}
dict for {pin sides} $derated {
  dict for {side edges} $sides {
    dict for {edge delay} $edges {
      set base [dict get $plain $pin $side $edge]
      if {![string is double -strict $delay] || ![string is double -strict $base] || $base <= 0} {
        error "timing view $corner: no $side $edge delay at $pin"
      }
      dict set scale $pin $side $edge [expr {$delay / $base}]
    }
  }
}

# ----------------------------------------------------------------------------
# Derated tables
# ----------------------------------------------------------------------------

# The writer marks the early clock-to-output arc with an sdf_cond.
set input [open $view.raw]
set lines [split [read $input] \n]
close $input

set pin    ""
set side   ""
set factor ""
set scaled 0
set text   {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set side ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|min_clock_tree_path|max_clock_tree_path)\s*;} $line -> type]} {
    set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
  } elseif {[regexp {^\s*sdf_cond\s*:} $line] && $side ne ""} {
    set side min
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $side ne ""} {
    if {![dict exists $scale $pin $side $edge]} {
      error "timing view $corner: arc of $pin has no delay to scale"
    }
    set factor [dict get $scale $pin $side $edge]
    incr scaled
  } elseif {[regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne "" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head row tail]} {
    set row [join [lmap value [split $row ,] { format %.2f [expr {$value * $factor}] }] ,]
    set line "$head\"$row\"$tail"
  }
  lappend text $line
}
set expected [expr {4 * [llength [all_outputs]] + 4}]
if {$scaled != $expected} {
  error "timing view $corner: $scaled delay tables scaled, $expected expected"
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set text [join $text \n]
regsub {^/\*[^\n]*\*/\n} $text "" text

set output [open $view w]
puts $output "/* bluebottle_mcf_$corner.lib : timing view at the $corner corner, from make views */"
puts $output "/* Mean clock arrival at the registers: $arrival ps */"
puts $output "/* Every arc holds the early and late derates of constraints/func.sdc */"
puts -nonewline $output $text
close $output
file delete $view.raw
puts "timing view $corner: mean clock arrival $arrival ps, $scaled delay tables derated"
