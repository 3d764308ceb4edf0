read_db $::env(PNG_ODB)
set block [ord::get_db_block]
set out [open $::env(PNG_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    set kind fill
  } elseif {[string match "*buf*" [$master getName]] || [string match "*dlygate*" [$master getName]]} {
    set kind buffer
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
