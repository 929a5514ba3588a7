# ============================================================================
# eco.tcl : incremental repair round on the routed database
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/6_final.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl
source flow/notch.tcl
read_spef -corner slow $run_dir/6_final.spef
read_spef -corner fast $run_dir/6_final.spef

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Scripted edits of a change request stand in eco/ and run in name order;
# without them the round repairs timing on the extracted wires.
remove_fillers
set edits [lsort [glob -nocomplain eco/*.tcl]]
set round_name 7_eco
source flow/repair_round.tcl

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

write_db  $run_dir/7_eco.odb
write_def $run_dir/7_eco.def

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/7_eco.spef
read_spef -corner slow $run_dir/7_eco.spef
read_spef -corner fast $run_dir/7_eco.spef
foreach corner {slow fast} {
  puts [format "Corner %-4s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
