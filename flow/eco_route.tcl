# ============================================================================
# eco_route.tcl : changed nets routed on M2 and M3 alone
# ============================================================================

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)

# From the DEF: a session from the database stops in the router once the
# held nets are made special.
read_def $eco_dir/prepared.def
set block [ord::get_db_block]

set input [open $eco_dir/changed_nets.txt]
set changed {}
foreach name [split [read $input] "\n"] {
  if {$name ne "" && ![string match spare_*_low $name]} {
    lappend changed $name
  }
}
close $input

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves neighbours and clock trunks of a routed database whatever
# their wire type, so every net but the changed ones becomes special, with
# its shapes copied as special wires, and stays where it is.
set held  0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as special wiring, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1

write_def $eco_dir/routed.def
