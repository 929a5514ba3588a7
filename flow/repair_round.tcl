# ============================================================================
# repair_round.tcl : incremental repair and reroute of a routed design
# ============================================================================

# The design is routed and its parasitics are read. Edits, when the list
# holds scripts, stand in place of the timing repair.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Edits or repair
# ----------------------------------------------------------------------------

global_route -start_incremental
if {[llength $edits]} {
  foreach edit $edits {
    puts "Repair round: $edit"
    source $edit
  }
} else {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold

  # Hold cells are weak, and one at the end of a long wire can break the slew
  # limit, so the wires are repaired once more after them.
  repair_design -slew_margin 10 -cap_margin 10
}

# Cells that stood keep their places, so only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "Repair round: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
notch_hold
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $run_dir/${round_name}_drc.rpt -verbose 1
notch_release
