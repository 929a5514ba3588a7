# ============================================================================
# eco_slack.tcl : setup slack at the cut points and reset taps
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views, slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Layout, sign-off's extraction and the grade's functional constraints
# ----------------------------------------------------------------------------

read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

proc start_name {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {/CLK$} $name] ? [string range $name 0 end-4] : $name}]
}

set output [open $::env(SLACK_REPORT) w]
puts $output "# grade $::env(SLACK_GRADE), slow corner, setup slack in ps"

# ----------------------------------------------------------------------------
# Cut points: worst slack from every start point
# ----------------------------------------------------------------------------

set input [open $::env(SLACK_CONES)]
set cones [lsearch -all -inline -not [split [read $input] "\n"] {#*}]
close $input

foreach cone $cones {
  if {[string trim $cone] eq ""} continue
  lassign $cone register old new sink_inst sink_pin cut_net force complement
  set sink [get_pins "[string map {\\ ""} $sink_inst]/$sink_pin"]
  set to [expr {$sink_pin eq "D" ? "-to" : "-through"}]
  puts $output [format "cut %s %s worst %s" $register [get_full_name $sink] [worst_setup $to $sink]]
  set starts {}
  foreach start [get_fanin -to $sink -startpoints_only -flat] {
    lappend starts [list [start_name $start] [worst_setup -from $start $to $sink]]
  }
  foreach start [lsort -real -index 1 [lsearch -all -inline -not -index 1 $starts unconstrained]] {
    puts $output [format "  from %-60s %s" {*}$start]
  }
  if {$complement ne "-"} {
    set net [get_nets $complement]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      puts $output [format "complement %s %s load %s worst %s" $register $complement [get_full_name $pin] \
        [worst_setup -through $pin]]
    }
  }
}

# ----------------------------------------------------------------------------
# Reset taps: worst slack through every load
# ----------------------------------------------------------------------------

set input [open $::env(SLACK_TAPS)]
set taps [lsort -unique [lmap line [lsearch -all -inline -not [split [read $input] "\n"] {#*}] {lindex $line 0}]]
close $input

foreach tap $taps {
  if {$tap eq ""} continue
  set net [get_nets $tap]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    puts $output [format "tap %s load %s worst %s" $tap [get_full_name $pin] [worst_setup -through $pin]]
  }
}
close $output
puts "eco_slack: grade $::env(SLACK_GRADE) written to $::env(SLACK_REPORT)"
