# ============================================================================
# views.tcl : abstract and constraints for the SoC
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set views   $run_dir/final

read_db $run_dir/6_final.odb
write_abstract_lef $views/bluebottle_mcf.lef

# The SDC for the SoC is the functional mode, without the driving cell that
# names the slow library.
set ::no_driving_cell 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/bluebottle_mcf.sdc
