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

read_db $run_dir/6_final.odb
set ::no_driving_cell 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $run_dir/6_final.spef
write_timing_model -corner $corner -library_name bluebottle_mcf_$corner \
  $run_dir/final/bluebottle_mcf_$corner.lib
