# ============================================================================
# setup_reach.tcl : setup slack of every endpoint, slow corner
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
# Routed layout with sign-off's extraction
# ----------------------------------------------------------------------------

# The extraction is read ahead of the constraints, because the port delays
# are taken from the mean clock arrival of the routed tree.
read_def $::env(REACH_DEF)
read_spef $::env(REACH_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Functional constraints of the grade
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(REACH_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# One line an endpoint
# ----------------------------------------------------------------------------

puts [format "setup_reach: worst setup slack %.3f ps" [worst_slack -max]]
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(REACH_REPORT)
