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
read_spef -corner slow $run_dir/6_final.spef
read_spef -corner fast $run_dir/6_final.spef

# ----------------------------------------------------------------------------
# Places before the change
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Scripted edits of a change request stand in eco/ and run in name order;
# without them the round repairs timing on the extracted wires.
remove_fillers
global_route -start_incremental
set edits [lsort [glob -nocomplain eco/*.tcl]]
if {[llength $edits]} {
  foreach edit $edits {
    puts "ECO: $edit"
    source $edit
  }
} else {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Cells that stood keep their places, so only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Reroute what changed
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $run_dir/7_eco_drc.rpt -verbose 1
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
