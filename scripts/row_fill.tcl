# ROW FILL
# Usage: openroad -exit -no_init scripts/row_fill.tcl  (ODB and HALO_UM in the environment)
# Prints the standard-cell area, the area of the rows left free by the
# macros and their halos, and the ratio of the two. Fill cells and macros
# are not counted as cells; taps are. A row site under any part of a macro's
# halo counts as blocked.
read_db $::env(ODB)
set halo $::env(HALO_UM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set boxes {}
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  } elseif {![string match "*fill*" [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
if {$macros == 0} { error "row_fill: no macros in $::env(ODB)" }

set free_area 0.0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set height [expr {$y1 - $y0}]
  set row_area [expr {$row_area + ($x1 - $x0) * $height}]
  set cuts {}
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    set lo [expr {max($bx0, $x0)}]
    set hi [expr {min($bx1, $x1)}]
    if {$hi > $lo} { lappend cuts [list $lo $hi] }
  }
  set blocked 0.0
  set end $x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut lo hi
    if {$hi <= $end} continue
    set blocked [expr {$blocked + $hi - max($lo, $end)}]
    set end $hi
  }
  set free_area [expr {$free_area + ($x1 - $x0 - $blocked) * $height}]
}
if {$free_area <= 0} { error "row_fill: no free rows in $::env(ODB)" }
puts [format "row_fill: cells %.0f um2, rows %.0f um2, free rows %.0f um2, fill %.1f%%" \
  $cell_area $row_area $free_area [expr {100.0 * $cell_area / $free_area}]]
