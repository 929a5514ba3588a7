# ============================================================================
# time_views.tcl : netlist and SPEF views timed at the slow corner
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set views   $::env(RUN_DIR)/final

# ----------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Views as the SoC reads them
# ----------------------------------------------------------------------------

read_verilog $views/bluebottle_mcf.v
link_design bluebottle_mcf
read_spef $views/bluebottle_mcf.spef
read_sdc $views/bluebottle_mcf.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_parasitic_annotation
puts [format "views slow: setup WNS %.1f ps, hold WNS %.1f ps, setup TNS %.1f ps" \
  [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators
