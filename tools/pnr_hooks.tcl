# ============================================================================
# pnr_hooks.tcl : router commands beyond OpenROAD's own
# ============================================================================

# Trunk hops on M6 and M7, each routed to the length of the longest, so that
# the taps stay equal on the extraction. OpenROAD gives a net no layer range
# or length of its own; laypnr's set_net_routing does.
proc trunk_routing {} {
  set hops {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_trunk_[a-z]+_[0-2]$} [$net getName]]} {
      lappend hops [$net getName]
    }
  }
  if {![llength $hops]} {
    return
  }
  set_net_routing -layers M6-M7 -match_length 2 [get_nets $hops]
  puts "Trunk routing: [llength $hops] hop nets on M6 and M7, matched to 2 um"
}
