# ============================================================================
# gate_pair.tcl : cluster sum and snapshot gates on one branch
# ============================================================================

# The 625 ps grade's binding path runs from a cluster sum register to the
# sum snapshot, each behind its own clock gate. Fed from different leaves,
# the two gates share the clock path only down to the tap, so the path gets
# little reconvergence credit. The four cluster gates are moved onto the
# snapshot gate's clock net, so that everything above that net is common.
set block [ord::get_db_block]
set snapshot_gate [$block findInst {u_cluster.u_snapshot_gate.u_icg}]
if {$snapshot_gate eq "NULL"} {
  error "gate pair: no snapshot gate"
}
set shared_net [[$snapshot_gate findITerm CLK] getNet]

set moved 0
set shared 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_cluster\.g_cluster\\\[[0-9]\\\]\.u_gate\.u_icg$} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  incr shared
  if {$old eq $shared_net} continue
  lappend old_nets [$old getName]
  $clock_pin disconnect
  $clock_pin connect $shared_net
  incr moved
}
if {$shared != 4} {
  error "gate pair: $shared cluster gates found, 4 expected"
}

# Tree buffers left without loads go, up their branch
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loaded 0
    foreach iterm [$net getITerms] {
      incr loaded [$iterm isInputSignal]
    }
    if {$loaded} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "Gate pair: 4 cluster gates on [$shared_net getName] beside the snapshot gate, $moved of them moved"
