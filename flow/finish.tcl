# ============================================================================
# finish.tcl : fill, extraction and final reports
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/5_close.odb

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The leaf, delay and balance buffers of the tree scripts drive nets of their
# own names, and a Verilog netlist may not give a net and an instance one
# name: read back, those nets lost their parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
    incr renamed
  }
}
puts "Net names: $renamed nets renamed apart from their instances"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold voltage has its own implant, so each gets its own fillers.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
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

# The constraints follow the extraction, so that the ports are timed from
# the register nearest the mean arrival on the extracted wires.
source flow/port_reference.tcl
port_reference
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  puts [format "Corner %-4s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_sdc $run_dir/6_final.sdc
