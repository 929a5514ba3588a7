# ============================================================================
# droute.tcl : detailed route and one repair round on extracted wires
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/4_groute.odb
read_guides $run_dir/4_groute.guide
source flow/layers.tcl
source flow/notch.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

notch_hold
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $run_dir/5_route_drc.rpt -verbose 1
notch_release

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Setup comes out some ten to forty picoseconds apart from the estimate on
# global routes, so the last misses are repaired on the extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_first.spef
read_spef -corner slow $run_dir/5_route_first.spef
read_spef -corner fast $run_dir/5_route_first.spef

# The trunk's taps are trimmed first, on a bare clock, since a trim moves
# whole regions against the reference register of the port budgets. Trimmed
# after the reference was picked, trial layout 9 read input hold 6 ps above
# sign-off.
source flow/port_reference.tcl
port_reference
set edits [list flow/trunk_trim.tcl]
set round_name 5_route_trunk
source flow/repair_round.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_trunk.spef
read_spef -corner slow $run_dir/5_route_trunk.spef
read_spef -corner fast $run_dir/5_route_trunk.spef

# The constraints are read once the wires are extracted, so that the ports
# are timed from the register that sign-off takes as the reference, the one
# nearest the mean arrival on the extraction. Read on the guides alone, they
# took a register some picoseconds off it.
port_reference
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  puts [format "Before repair, %-4s setup WNS %8.2f  hold WNS %8.2f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

set edits {}
set round_name 5_route_repair
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_second.spef
read_spef -corner slow $run_dir/5_route_second.spef
read_spef -corner fast $run_dir/5_route_second.spef
set port_clock_stage route
set gate_balance_stage route
set clock_cells_may_grow 1
set edits [list flow/gate_balance.tcl flow/port_clocks.tcl]
set round_name 5_route_port_skew
source flow/repair_round.tcl

# Clock cells added in the round above have wires only from here on, so
# later rounds size them and add none.
set clock_cells_may_grow 0

# ----------------------------------------------------------------------------
# Hold, and hold cells trimmed on paths short of setup
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_third.spef
read_spef -corner slow $run_dir/5_route_third.spef
read_spef -corner fast $run_dir/5_route_third.spef
set edits [list flow/gate_balance.tcl flow/port_clocks.tcl flow/hold_trim.tcl]
set round_name 5_route_hold_trim
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Setup once more
# ----------------------------------------------------------------------------

# The hold round and the port clock edits move setup by some picoseconds
# either way, so the last misses are repaired on a fresh extraction. Hold
# follows through the trim: a plain repair round put a 42 ps buffer on a
# patch input in flow G, which then missed 625 ps by 5.1 ps in the flow's
# extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_fourth.spef
read_spef -corner slow $run_dir/5_route_fourth.spef
read_spef -corner fast $run_dir/5_route_fourth.spef
set edits [list flow/setup_repair.tcl flow/hold_trim.tcl flow/hold_margin.tcl]
set round_name 5_route_last
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Input registers early at the fast corner, inside the window
# ----------------------------------------------------------------------------

# Only the port leaves are sized and the input delay cells stepped and put
# on SLVT cells, so the rest of the routed design keeps what the rounds above
# gave it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_fifth.spef
read_spef -corner slow $run_dir/5_route_fifth.spef
read_spef -corner fast $run_dir/5_route_fifth.spef
set port_input_aim {slow 0.0 fast -3.0}
set input_cells_slvt 1
set edits [list flow/port_clocks.tcl flow/hold_trim.tcl flow/hold_margin.tcl]
set round_name 5_route_inputs
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Setup once more, with more in hand
# ----------------------------------------------------------------------------

# Sign-off read two register paths between gated branches 1.7 ps short at
# 625 ps on the layout of the rounds above, where the flow read them a few
# ps better, so a last setup round aims 20 ps over the slow corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_sixth.spef
read_spef -corner slow $run_dir/5_route_sixth.spef
read_spef -corner fast $run_dir/5_route_sixth.spef
set setup_round_margin 20.0
set edits [list flow/setup_repair.tcl flow/hold_trim.tcl flow/hold_margin.tcl]
set round_name 5_route_setup
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Clock cells trimmed last
# ----------------------------------------------------------------------------

# Each reroute above moves some clock wires, so the port leaves and gate
# buffers are sized once more, alone, on a fresh extraction: flow 4's leaves
# ended 5 to 10 ps late at sign-off after the setup round's reroute. The
# trunk is trimmed first, ahead of every repair: trimmed here, it moved the
# west arm 10 ps against the others after hold was repaired, and trial
# layout 8 missed hold by 17 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_seventh.spef
read_spef -corner slow $run_dir/5_route_seventh.spef
read_spef -corner fast $run_dir/5_route_seventh.spef
set port_input_aim {slow 0.0 fast -3.0}
set edits [list flow/gate_balance.tcl flow/port_clocks.tcl]
set round_name 5_route_clock_trim
source flow/repair_round.tcl

# ----------------------------------------------------------------------------
# Hold cells that sign-off does not need
# ----------------------------------------------------------------------------

# The hold trim keeps input paths some ps above the block's hold target and
# leaves cells that drive several endpoints, and the hold margin round added
# its scan link cells on an earlier reading. Each is taken out where hold
# allows on a fresh extraction, after the port leaves have their last size.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/5_route_eighth.spef
read_spef -corner slow $run_dir/5_route_eighth.spef
read_spef -corner fast $run_dir/5_route_eighth.spef
set edits [list flow/hold_prune.tcl]
set round_name 5_route_prune
source flow/repair_round.tcl

write_db  $run_dir/5_route.odb
write_def $run_dir/5_route.def
