# ============================================================================
# eco_edit.tcl : spare gates chosen and connected
# ============================================================================

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)

read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cut points, reset taps and slack
# ----------------------------------------------------------------------------

proc table {path} {
  set input [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^(#.*|\s*)$}]
  close $input
  return $lines
}

set cones [table $eco_dir/cones.txt]
set taps  [table $eco_dir/reset_taps.txt]

# Worst setup slack into each cut point over both grades
set slack [dict create]
foreach report [glob $eco_dir/slack_*.txt] {
  foreach line [table $report] {
    if {[lindex $line 0] ne "cut"} continue
    lassign $line - register pin - worst
    if {![string is double -strict $worst]} {
      puts "eco_edit: FAIL $register has no setup slack in $report"
      exit 1
    }
    if {![dict exists $slack $register] || $worst < [dict get $slack $register]} {
      dict set slack $register $worst
    }
  }
}

# ----------------------------------------------------------------------------
# Gate form of each bit
# ----------------------------------------------------------------------------

# A two-gate form (NOR2 and inverter) costs up to about 50 ps at SS with its
# detour. A bit with less than that plus the margin takes one gate in its
# data path, on the complement that an inverter of the cone already has.
set two_gate_ps $::env(ECO_TWO_GATE_PS)
set margin_ps   $::env(ECO_MARGIN_PS)

set bits {}
foreach cone $cones {
  lassign $cone register old new sink_inst sink_pin cut_net force complement
  if {![dict exists $slack $register]} {
    puts "eco_edit: FAIL $register has no slack table"
    exit 1
  }
  set worst [dict get $slack $register]
  if {$worst >= $two_gate_ps + $margin_ps} {
    set form [expr {$force ? "nor_inv" : "inv_nor"}]
  } elseif {$complement ne "-"} {
    set form [expr {$force ? "nand_inv_reset" : "nor_complement"}]
  } else {
    puts "eco_edit: FAIL $register has $worst ps and no complement for a one-gate form"
    exit 1
  }
  lappend bits [list $worst $register $sink_inst $sink_pin $cut_net $complement $form]
}
set bits [lsort -real -index 0 $bits]

# Kinds of spare each form takes, the gate of the data path first
set form_kinds {
  nor_inv        {nor inv}
  inv_nor        {inv nor}
  nand_inv_reset {nand inv}
  nor_complement {nor}
}

# ----------------------------------------------------------------------------
# Spares nearest each register
# ----------------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Free spares by cluster and kind. A spare is free while every input is on
# its cluster's low net.
set free [dict create]
set cluster_center [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_(nor|inv|nand)\d+$} [$inst getName] -> cluster kind]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${cluster}_low"} {
      set used 1
    }
  }
  if {$used} continue
  if {![dict exists $free $cluster $kind]} {
    dict set free $cluster $kind {}
  }
  dict set free $cluster $kind [concat [dict get $free $cluster $kind] [list $inst]]
  dict set cluster_center $cluster [inst_center $inst]
}

set plan {}
foreach bit $bits {
  lassign $bit worst register sink_inst sink_pin cut_net complement form
  set sink  [[$block findInst $sink_inst] findITerm $sink_pin]
  set place [inst_center [$sink getInst]]
  set kinds [dict get $form_kinds $form]

  set best ""
  dict for {cluster center} $cluster_center {
    set enough 1
    foreach kind [lsort -unique $kinds] {
      set count [expr {[dict exists $free $cluster $kind] ? [llength [dict get $free $cluster $kind]] : 0}]
      if {[llength [lsearch -all $kinds $kind]] > $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set reach [distance $place $center]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $cluster $reach]
    }
  }
  if {$best eq ""} {
    puts "eco_edit: FAIL no cluster has the spares of $register"
    exit 1
  }

  set cluster [lindex $best 0]
  set gates {}
  foreach kind $kinds {
    set rest [lassign [dict get $free $cluster $kind] inst]
    dict set free $cluster $kind $rest
    lappend gates $inst
  }
  lappend plan [list $register $sink $cut_net $complement $form $gates $worst]
}

# ----------------------------------------------------------------------------
# Reset taps
# ----------------------------------------------------------------------------

# The nearest reset net that is high in reset, where each load counts as
# 2 um more, so that of nets about as near the one with fewer loads wins
proc nearest_tap {place} {
  global taps dbu
  set best ""
  foreach line $taps {
    lassign $line net polarity loads x y
    if {$polarity != 1} continue
    set reach [expr {abs($x * $dbu - [lindex $place 0]) + abs($y * $dbu - [lindex $place 1])}]
    set score [expr {$reach + 2 * $dbu * $loads}]
    if {$best eq "" || $score < [lindex $best 1]} {
      set best [list $net $score]
    }
  }
  return [lindex $best 0]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set changed {}
set used_spares {}

proc take_spare {inst pins} {
  global changed used_spares
  set cluster [lindex [regexp -inline {^spare_\d+_\d+} [$inst getName]] 0]
  lappend changed ${cluster}_low
  lappend used_spares [$inst getName]
  $inst setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed [$net getName]
  }
}

proc new_net {name} {
  global block changed
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend changed $name
  return $net
}

set report [open $eco_dir/spares.txt w]
puts $report "# register form worst_ps spare master distance_um tap"
foreach step $plan {
  lassign $step register sink cut_net complement form gates worst
  set label [string map {. _ \[ "" \] ""} $register]
  set data  [$block findNet $cut_net]
  lassign $gates first second
  set tap [$block findNet [nearest_tap [inst_center $first]]]

  $sink disconnect
  lappend changed $cut_net
  set output [new_net eco_${label}]
  switch $form {
    nor_inv {
      set middle [new_net eco_${label}_n]
      take_spare $first  [dict create A $data B $tap Y $middle]
      take_spare $second [dict create A $middle Y $output]
    }
    inv_nor {
      set middle [new_net eco_${label}_n]
      take_spare $first  [dict create A $data Y $middle]
      take_spare $second [dict create A $middle B $tap Y $output]
    }
    nand_inv_reset {
      set reset_low [new_net eco_${label}_reset_n]
      take_spare $first  [dict create A [$block findNet $complement] B $reset_low Y $output]
      take_spare $second [dict create A $tap Y $reset_low]
    }
    nor_complement {
      take_spare $first  [dict create A [$block findNet $complement] B $tap Y $output]
    }
  }
  $sink connect $output
  lappend changed [$tap getName]

  set place [inst_center [$sink getInst]]
  foreach gate $gates {
    puts $report [format "%s %s %.2f %s %s %.2f %s" $register $form $worst [$gate getName] \
      [[$gate getMaster] getName] [expr {double([distance $place [inst_center $gate]]) / $dbu}] [$tap getName]]
  }
}
close $report
set changed [lsort -unique $changed]

set output [open $eco_dir/changed_nets.txt w]
puts $output [join $changed "\n"]
close $output
set output [open $eco_dir/spares_used.txt w]
puts $output [join [lsort $used_spares] "\n"]
close $output
puts "eco_edit: [llength $plan] registers, [llength $used_spares] spares, [llength $changed] nets changed"

# ----------------------------------------------------------------------------
# Edited connections
# ----------------------------------------------------------------------------

# Pins that leave a cluster's low net, with their boxes, so that the low
# net's branches to them can be cut from its wiring
set output [open $eco_dir/freed_pins.txt w]
puts $output "# net instance pin x_min y_min x_max y_max (database units)"
foreach name $used_spares {
  set inst [$block findInst $name]
  set low [regexp -inline {^spare_\d+_\d+} $name]_low
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] eq $low} continue
    set box [$iterm getBBox]
    puts $output [list $low $name [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $output

# Pins that stay on each changed low net
set output [open $eco_dir/kept_pins.txt w]
puts $output "# net instance pin x_min y_min x_max y_max (database units)"
foreach name $changed {
  if {![string match spare_*_low $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    puts $output [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]]
  }
}
close $output

write_def $eco_dir/edited.def
