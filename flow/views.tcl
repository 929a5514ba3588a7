# ============================================================================
# views.tcl : abstract and constraints for the SoC
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set views   $run_dir/final

read_db $run_dir/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The writer closes the notch on every layer and knows no OVERLAP, so the
# raw abstract is cut to the L outline by scripts/abstract_outline.py.
write_abstract_lef $views/bluebottle_mcf.raw.lef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $run_dir/6_final.spef
}
set ::clock_tree_built 1

# One file a speed grade
foreach {grade constraints} {bluebottle_mcf func bluebottle_mcf_1600 func_1600} {
  source constraints/$constraints.sdc
  set reference [get_full_name [lindex $outside end]]

  # The SoC has no copy of the helper that finds the mean clock arrival, so
  # the view names the register that it chose. write_sdc is not used,
  # because it drops the derates on the macros' library cells.
  set input [open constraints/$constraints.sdc]
  set text  [read $input]
  close $input

  set helper "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival clk\]\n"
  set resolved "set_propagated_clock \[get_clocks clk\]\nset outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]\n"
  if {[string first $helper $text] < 0} {
    error "views: constraints/$constraints.sdc no longer sets the port budgets through at_mean_arrival"
  }
  regsub "^#\[^\n\]*\n# $constraints.sdc :\[^\n\]*\n(#\[^\n\]*\n)+" $text "" text
  set header "# [string repeat = 76]\n# $grade.sdc : functional constraints (ps, fF) from make views\n# [string repeat = 76]\n"

  set output [open $views/$grade.sdc w]
  puts -nonewline $output $header[string map [list $helper $resolved] $text]
  close $output
  puts "views: $grade.sdc takes its port budgets from the clock pin of $reference"
}
