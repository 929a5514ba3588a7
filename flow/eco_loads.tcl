# ============================================================================
# eco_loads.tcl : slack at every load of the changed nets
# ============================================================================

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)

read_def $::env(LOADS_DEF)
read_spef -corner slow $::env(LOADS_SPEF)
read_spef -corner fast $::env(LOADS_SPEF)
source flow/port_reference.tcl
port_reference
set ::clock_tree_built 1
source $::env(LOADS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack through each pin
# ----------------------------------------------------------------------------

proc worst {delay corner pin} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through $pin]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

set input [open $::env(LOADS_PINS)]
set pins [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^(#.*|\s*)$}]
close $input

set output [open $::env(LOADS_REPORT) w]
puts $output "# pin setup_slow hold_fast (ps), $::env(LOADS_LABEL)"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $output [format "%-60s %9s %9s" $name absent absent]
    continue
  }
  puts $output [format "%-60s %9s %9s" $name [worst max slow $pin] [worst min fast $pin]]
}
close $output
puts "eco_loads: [llength $pins] pins timed into $::env(LOADS_REPORT)"
