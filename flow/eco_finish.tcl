# ============================================================================
# eco_finish.tcl : changed layout written, extracted and timed
# ============================================================================

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)

read_def $eco_dir/patched.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Nothing moves: the placement check only reads the base's places.
check_placement -verbose

file mkdir $eco_dir/final
write_db  $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_def $eco_dir/final/final.def
write_verilog $eco_dir/6_final.v

# Every load of a changed net, for the tables before and after
set input [open $eco_dir/changed_nets.txt]
set output [open $eco_dir/load_pins.txt w]
foreach name [split [read $input] "\n"] {
  if {$name eq "" || [string match spare_*_low $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      puts $output "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $input
close $output

# ----------------------------------------------------------------------------
# Extraction, one rule set for both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef -corner slow $eco_dir/6_final.spef
read_spef -corner fast $eco_dir/6_final.spef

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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_sdc $eco_dir/6_final.sdc
