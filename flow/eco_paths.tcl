# ============================================================================
# eco_paths.tcl : nets of the worst path to each listed endpoint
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
# Changed layout, sign-off's extraction and the grade's constraints
# ----------------------------------------------------------------------------

read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst path of each endpoint, clock paths included
# ----------------------------------------------------------------------------

set input [open $::env(PATHS_LIST)]
set endpoints [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^(#.*|\s*)$}]
close $input

set report $::env(PATHS_REPORT)
close [open $report w]
foreach line $endpoints {
  lassign $line delay name
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set output [open $report a]
  puts $output "endpoint $delay $name"
  close $output
  if {$pin ne ""} {
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -fields {net} -digits 2 >> $report
  }
}
puts "eco_paths: [llength $endpoints] endpoints written to $report"
