# ============================================================================
# gate_pair_report.tcl : cluster sum to snapshot path and its common credit
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_64x256 fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Kit views, slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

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
# Layout, sign-off's extraction and the 625 ps grade's constraints
# ----------------------------------------------------------------------------

read_def $::env(PAIR_DEF)
read_spef $::env(PAIR_SPEF)
set ::clock_tree_built 1
source $::env(PAIR_SDC)
set_propagated_clock [all_clocks]

# Worst path from any cluster sum to any snapshot register
set from [get_pins -hierarchical {u_cluster.g_cluster*sum_x*/CLK}]
set to   [get_pins -hierarchical {u_cluster.snapshot_x*/D}]
puts "gate_pair: [llength $from] start points, [llength $to] end points"
report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 2
