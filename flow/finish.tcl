# ============================================================================
# finish.tcl : fill, extraction and final reports
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/5_route.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir $run_dir/final
write_db  $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_def $run_dir/final/final.def
write_verilog $run_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction, one rule set for both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/6_final.spef
read_spef -corner slow $run_dir/6_final.spef
read_spef -corner fast $run_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  puts "Corner $corner"
  report_worst_slack -max -scene $corner
  report_worst_slack -min -scene $corner
  report_tns -scene $corner
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_sdc $run_dir/6_final.sdc
