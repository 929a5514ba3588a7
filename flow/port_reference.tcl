# ============================================================================
# port_reference.tcl : reference register of the port budgets, each corner
# ============================================================================

# The register whose clock arrival lies nearest the mean of all registers at
# each corner, as sign-off picks it with one corner loaded. The constraints
# then time setup from the slow corner's and hold from the fast corner's.
source /opt/signoff/sdc.tcl

# It runs ahead of the constraints on a bare clock, since the port delays
# can't be set again once they name a reference pin.
proc port_reference {} {
  create_clock -name clk -period 625 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set ::clock_tree_built 1
  set reference [dict create]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set best ""
    set best_gap inf
    foreach name [lsort [lmap pin [dict keys $pins] {get_full_name $pin}]] {
      set pin [get_pins $name]
      set gap [expr {abs([dict get $pins $pin] - $mean)}]
      if {$gap < $best_gap} {
        set best $pin
        set best_gap $gap
      }
    }
    dict set reference $corner $best
    puts [format "Port reference: %s at %s, %.2f ps from the mean" [get_full_name $best] $corner $best_gap]
  }
  set ::port_reference $reference
}
