read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set out [open $::env(CASE_OUT) w]
foreach name $::env(CASE_NETS) {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    puts $out "$name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out "$name [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
close $out
