read_db $::env(CASE_ODB)
set_thread_count $::env(CASE_THREADS)
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
set start [check_antennas -report_file $::env(CASE_OUT)/start_antenna.rpt]

# BUFFER AND ITS NEW NET
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set master [[ord::get_db] findMaster $::env(CASE_MASTER)]
set buffer [odb::dbInst_create $block $master $::env(CASE_INSTANCE)]
lassign $::env(CASE_SITE) x y orient
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set net [$block findNet $::env(CASE_NET)]
set new_net [odb::dbNet_create $block $::env(CASE_NEW_NET)]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [$buffer findITerm [$mterm getName]]
  if {[$mterm getIoType] eq "INPUT"} {
    $iterm connect $net
  } else {
    $iterm connect $new_net
  }
}
foreach load $::env(CASE_LOADS) {
  lassign [split $load /] name pin
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $new_net
}
global_connect

# ROUTE WITHOUT REPAIR
# The old net's wire still ends on the load that moved to the new net.
odb::dbWire_destroy [$net getWire]
global_route
detailed_route -verbose 0 -output_drc $::env(CASE_OUT)/edited_drc.rpt
set edited [check_antennas -report_file $::env(CASE_OUT)/edited_antenna.rpt]

set handle [open $::env(CASE_OUT)/antenna_counts.json w]
puts $handle "{\"start\": $start, \"edited\": $edited}"
close $handle
