# ============================================================================
# eco_cones.tcl : reset changes, cut points and reset taps
# ============================================================================

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)

read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Registers whose reset value changes
# ----------------------------------------------------------------------------

# Synthesis names each register after its reset value ($_SDFFE_PP1P_ resets
# to 1), so the changed RTL's netlist names the registers whose value moves.
proc reset_values {text} {
  set values [dict create]
  foreach {match name value} [regexp -all -inline {\\(\S+?)\$_S?DFFC?E?_[PN][PN]([01])[PN]?_} $text] {
    dict set values $name $value
  }
  return $values
}

set input [open $::env(ECO_SYNTH_NETLIST)]
set changed_values [reset_values [read $input]]
close $input

set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(\S+?)\$_S?DFFC?E?_[PN][PN]([01])[PN]?_$} $name -> register value]} continue
  if {![dict exists $changed_values $register]} continue
  set new_value [dict get $changed_values $register]
  if {$new_value != $value} {
    lappend flops [list $inst $register $value $new_value]
  }
}
puts "eco_cones: [llength $flops] registers change their reset value"
if {[llength $flops] == 0} {
  puts "eco_cones: FAIL no register changes its reset value"
  exit 1
}

# ----------------------------------------------------------------------------
# Wiring layers
# ----------------------------------------------------------------------------

set top_eco_layer [[[ord::get_db_tech] findLayer M3] getRoutingLevel]

# True when every wire and via of the net lies on M3 or below, so that the
# net can be routed again without touching a higher mask.
proc low_wiring {net} {
  global top_eco_layer
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_eco_layer} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Cut point of each register
# ----------------------------------------------------------------------------

# The reset value is forced at the D pin: next | reset where it rises,
# next & ~reset where it falls. Where the D net climbs above M3, the force
# moves to the one input of the last gate that alone sets its output, so
# that only low nets are routed again.
set forcing_inputs {
  AOI21 {B 1 0}  AOI211 {B 1 0}  OAI21 {B 0 1}  OAI211 {B 0 1}
  AO21  {B 1 1}  AO211  {B 1 1}  OA21  {B 0 0}  OA211  {B 0 0}
}

set cuts {}
foreach flop $flops {
  lassign $flop inst register value new_value
  set d_pin [$inst findITerm D]
  set net   [$d_pin getNet]
  set sink  $d_pin
  set force $new_value

  if {![low_wiring $net]} {
    set driver [driver_of $net]
    set family [lindex [split [[[$driver getInst] getMaster] getName] x] 0]
    set cut ""
    if {[dict exists $forcing_inputs $family]} {
      lassign [dict get $forcing_inputs $family] pin input_value output_value
      set input_pin [[$driver getInst] findITerm $pin]
      if {$output_value == $new_value && [low_wiring [$input_pin getNet]]} {
        set sink  $input_pin
        set net   [$input_pin getNet]
        set force $input_value
        set cut   ok
      }
    }
    if {$cut eq ""} {
      puts "eco_cones: FAIL $register: D net [$net getName] climbs above M3 and its last gate has no low input to force"
      exit 1
    }
  }

  # An inverter that drives the cut net offers its input, the net's
  # complement, for a one-gate form.
  set complement ""
  set driver [driver_of $net]
  if {[string match INV* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set complement [[[[$driver getInst] findITerm A] getNet] getName]
  }

  lappend cuts [list $register $value $new_value [[$sink getInst] getName] [[$sink getMTerm] getName] \
    [$net getName] $force $complement]
}

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The unit's synchronous reset is a register of the top named reset_*,
# spread by buffers and inverter pairs. Each net of its tree is kept with
# its polarity: 1 where the net is high in reset.
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match {reset_*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set tree {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend tree [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN" ? 0 : 1}]]
  }
  while {[llength $tree] > 0} {
    set tree [lassign $tree entry]
    lassign $entry net polarity
    dict set reset_nets [$net getName] [list [$inst getName] $polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set kind [lindex [split [$master getName] x] 0]
      if {$kind ni {BUF INV HB1 HB2 HB3 HB4}} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend tree [list [$output getNet] [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]]
    }
  }
}

# The tree that reaches a register's cone is its reset: the nets within a
# few gates of the cut, searched backwards.
proc cone_nets {net depth} {
  set nets [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Cut points and reset taps, written out
# ----------------------------------------------------------------------------

set output [open $eco_dir/cones.txt w]
puts $output "# register old new sink_instance sink_pin cut_net forced_value complement_net reset_register"
set registers {}
foreach cut $cuts {
  lassign $cut register value new_value sink_inst sink_pin net_name force complement
  set net [$block findNet $net_name]
  set sources {}
  foreach cone_net [cone_nets $net 6] {
    if {[dict exists $reset_nets [$cone_net getName]]} {
      lappend sources [lindex [dict get $reset_nets [$cone_net getName]] 0]
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    puts "eco_cones: FAIL $register: the cone reaches [llength $sources] reset trees ($sources)"
    exit 1
  }
  lappend registers [lindex $sources 0]
  puts $output [list $register $value $new_value $sink_inst $sink_pin $net_name $force \
    [expr {$complement eq "" ? "-" : $complement}] [lindex $sources 0]]
  puts "eco_cones: $register $value -> $new_value, forced at $sink_inst/$sink_pin on $net_name"
}
close $output

# Reset nets whose wiring stays on M3 and below, with their loads and the
# centre of each, as candidates to tap
set output [open $eco_dir/reset_taps.txt w]
puts $output "# net polarity loads x_um y_um (one line a load pin's cell)"
set candidates 0
dict for {name entry} $reset_nets {
  lassign $entry source polarity
  if {$source ni $registers} continue
  set net [$block findNet $name]
  if {![low_wiring $net]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} continue
  foreach inst $loads {
    lassign [center_of [$inst findITerm [[lindex [[$inst getMaster] getMTerms] 0] getName]]] x y
    puts $output [format "%s %d %d %.3f %.3f" $name $polarity [llength $loads] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
  }
  incr candidates
}
close $output
puts "eco_cones: $candidates reset nets on M3 and below can be tapped"
