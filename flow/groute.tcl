# ============================================================================
# groute.tcl : global route and repair on routed estimates
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/3_cts.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -congestion_report_file $run_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold

# Hold cells on shared input paths, such as behind preq_ready, take setup
# time from every register behind them, so setup is repaired once more.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/4_congestion_repaired.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_design_area
write_guides $run_dir/4_groute.guide
write_db  $run_dir/4_groute.odb
write_def $run_dir/4_groute.def
