# SRAM PLACEMENT
# Three bands: along the top edge with pins facing down, a spine across the
# middle and along the bottom edge, both flipped so that their pins face up.
# Offsets are from the core's lower left corner, in microns.
set macro_places {
  {^u_reorder\.}              top    0.0
  {^g_stage\W*0\W*\.u_bf\.}   top    705.0
  {^g_stage\W*1\W*\.g_mul\.}  top    1410.0
  {^g_stage\W*3\W*\.g_mul\.}  top    1666.0
  {^g_stage\W*3\W*\.u_bf\.}   spine  0.0
  {^g_stage\W*4\W*\.u_bf\.}   spine  803.0
  {^g_stage\W*5\W*\.g_mul\.}  spine  1606.0
  {^g_stage\W*1\W*\.u_bf\.}   bottom 0.0
  {^g_stage\W*2\W*\.u_bf\.}   bottom 803.0
  {^g_stage\W*7\W*\.g_mul\.}  bottom 1606.0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48
set spine_y $::env(FFT_SPINE_Y)

foreach {pattern band offset} $macro_places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_x + round($offset / $site_width) * $site_width}]
  switch $band {
    top {
      set y [expr {$core_y + floor(($core_top - $core_y - $height) / $row_height) * $row_height}]
      set orient R0
    }
    spine {
      set y [expr {$core_y + round($spine_y / $row_height) * $row_height}]
      set orient MX
    }
    bottom {
      set y $core_y
      set orient MX
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
