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
set view    $run_dir/final/bluebottle_mcf_$corner.lib

read_db $run_dir/6_final.odb
read_spef $run_dir/6_final.spef
set ::no_driving_cell 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name bluebottle_mcf_$corner $view.raw

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

# The mean arrival is the latency that the port budgets count from, and the
# one that the SoC's tree balances to. The clock tree path arcs give the
# earliest and the latest sink, SRAMs included.
set arrival [format %.2f [mean_clock_arrival clk]]
set input [open $view.raw]
set text  [read $input]
close $input
regsub {^/\*[^\n]*\*/\n} $text "" text

set output [open $view w]
puts $output "/* bluebottle_mcf_$corner.lib : timing view at the $corner corner, from make views */"
puts $output "/* Mean clock arrival at the registers: $arrival ps */"
puts -nonewline $output $text
close $output
file delete $view.raw
puts "timing view $corner: mean clock arrival $arrival ps"
