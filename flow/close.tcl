# ============================================================================
# close.tcl : last hold and power edits on the routed design
# ============================================================================

# The routed rounds time the ports from the reference register of the first
# routed extraction, and the clock trim round after the last hold repair
# moves the port leaves. On release 1.5's layout the finished design read
# input hold at +4.2 ps in the flow (+6.0 ps at sign-off, patch inputs),
# under the hold target, while the last rounds read it above. This stage
# times the ports from a fresh reference, as sign-off does, and makes three
# edits: input hold cells taken to a slower threshold voltage of the same
# footprint where an input is short of hold (flow/input_hold.tcl); input
# hold cells taken out where hold allows (flow/hold_prune.tcl) and where
# sign-off's reading spares them (flow/hold_spare.tcl); and cells with
# setup slack to spare taken to a slower, less leaky threshold voltage
# (flow/vt_recover.tcl). A threshold swap keeps the cell's footprint and
# pins, so its wires stand; only cells that the prune takes out are rerouted.

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/5_route.odb
source flow/layers.tcl
source flow/notch.tcl

proc extract_round {name} {
  global run_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $run_dir/$name.spef
  read_spef -corner slow $run_dir/$name.spef
  read_spef -corner fast $run_dir/$name.spef
}

proc report_round {label} {
  foreach corner {slow fast} {
    puts [format "%s, %-4s setup WNS %8.2f  hold WNS %8.2f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

define_process_corner -ext_model_index 0 X
extract_round 5_close_first

source flow/port_reference.tcl
port_reference
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
report_round "Before the close stage"

# On release 1.5's layout with a first form of this stage, the flow read
# input hold at the fast corner within -2.1 and +1.0 ps of sign-off on 668
# of the 676 input endpoints under +20 ps; six read 1.0 to 7.0 ps above it,
# all at +14.3 ps or more in sign-off, and two 2.4 and 3.0 ps below it.
# Input hold is aimed at the target plus 1.2 ps in the flow's reading. A cell taken out is timed on estimated
# wires until the reroute, and sign-off read three inputs up to 1.3 ps
# under that estimate, so the prune keeps 2.0 ps, and a last pass of swaps
# alone mends what the reroute left under the aim (close 01 record). The
# cells that sign-off's reading spares beyond that margin are listed in
# flow/hold_spare.txt and taken out last (flow/hold_spare.tcl).
set ::close_input_gap 1.2
set ::prune_input_gap 2.0

# ----------------------------------------------------------------------------
# Input hold, and hold cells that sign-off does not need
# ----------------------------------------------------------------------------

set ::input_hold_insert 1
set ::spared_ends [dict create]
set edits [list flow/input_hold.tcl flow/hold_prune.tcl flow/hold_spare.tcl]
set round_name 5_close_hold
source flow/repair_round.tcl
extract_round 5_close_hold
report_round "After the hold round"

set ::input_hold_insert 0
source flow/input_hold.tcl
report_round "After the last input hold pass"

# ----------------------------------------------------------------------------
# Threshold swaps, wires kept
# ----------------------------------------------------------------------------

# Last, with no global route session open, so that every wire stands.
source flow/vt_recover.tcl
extract_round 5_close_last
report_round "After the close stage"

write_db  $run_dir/5_close.odb
write_def $run_dir/5_close.def
