foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_VERILOG)
link_design $::env(CASE_TOP)
read_def -floorplan_initialize $::env(CASE_DEF)

# TRACKS
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# POWER NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_thread_count $::env(CASE_THREADS)
if {$::env(CASE_ROUTE)} {
  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -droute_end_iter 20 -verbose 0 -output_drc $::env(CASE_ODB).drc
}
if {$::env(CASE_FILL)} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
}

write_db $::env(CASE_ODB)
if {[info exists ::env(CASE_NETLIST)]} {
  write_verilog $::env(CASE_NETLIST)
}
