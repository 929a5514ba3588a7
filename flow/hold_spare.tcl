# ============================================================================
# hold_spare.tcl : input hold cells listed as unneeded by sign-off's hold
# ============================================================================

# The flow's reading of some input paths lies apart from sign-off's by more
# than the prune's margin: on release 1.5's layout it read the hold of five
# preq_ready paths 1.5 ps under sign-off with their buffers in, and the
# prune kept the buffers, while sign-off, with all five taken out, read the
# worst of those paths at +9.91 ps (close 01 record). flow/hold_spare.txt
# lists such cells, written by make hold-spare from the port path tables on
# sign-off's extraction of the previous build; each listed cell is taken out
# here and its loads moved to its input net. The endpoints it served are
# left out of the close stage's last input hold pass, since sign-off's
# reading has judged them. A listed cell that the layout lacks, or that is
# no single-input buffer or delay cell, stops the stage: the list is stale
# and is written again from a fresh build.

set spare_list  flow/hold_spare.txt
set block       [ord::get_db_block]
set ::spared_ends [dict create]

set spare_names {}
set handle [open $spare_list]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    close $handle
    error "hold_spare: unparsed line in $spare_list: $line"
  }
  lappend spare_names [lindex $fields 0] [lindex $fields 1]
}
close $handle

set spared 0
foreach {name master} $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_spare: $spare_list names $name, which the layout lacks; write the list again"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "hold_spare: $name is a [[$inst getMaster] getName], where $spare_list lists a $master"
  }
  set in_iterm  [$inst findITerm A]
  set out_iterm [$inst findITerm Y]
  if {$in_iterm eq "NULL" || $out_iterm eq "NULL"} {
    error "hold_spare: $name has no A and Y pins"
  }
  set in_net  [$in_iterm getNet]
  set out_net [$out_iterm getNet]
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    dict set ::spared_ends [get_full_name $pin] $name
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    set load_inst [$load getInst]
    set held [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $load disconnect
    $load connect $in_net
    $load_inst setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  incr spared
}
puts [format "Hold spare: %d listed input hold cells taken out, %d endpoints left to sign-off's reading" \
  $spared [dict size $::spared_ends]]
