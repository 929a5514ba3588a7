# ============================================================================
# synth.tcl : gatesyn synthesis of the block
# ============================================================================

lassign $argv out_dir sdc_files
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so a sequential library leads and
# the macros, whose views are in ns, come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin. Scan and gate cells come only from the RTL, and
# the small xp cells stay out to ease routing, as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design and rules
# ----------------------------------------------------------------------------

read_rtl -top bluebottle_mcf -define SYNTHESIS=1 $sources
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

flow_source $::env(PLATFORM_DIR)/setRC.tcl
foreach sdc_file [split $sdc_files ,] {
  read_sdc -read_dir /opt/signoff $sdc_file
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
