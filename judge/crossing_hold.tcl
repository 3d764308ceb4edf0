# CROSSING HOLD CHECKS
# In a mode whose clocks are asynchronous, every crossing keeps its
# set_max_delay bound and carries no hold check. signoff's constrained check
# does not look at the hold side, so it is timed here on the netlist.
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::clock_tree_built 0
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}

set failures 0
foreach pair $::env(CHECK_PAIRS) {
  lassign [split $pair :] from to
  set setup_paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
  set hold_paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1]
  if {[llength $setup_paths] == 0} {
    puts "CROSSING $from -> $to: no bounded path"
    incr failures
  }
  if {[llength $hold_paths] != 0} {
    puts "CROSSING $from -> $to: hold is checked"
    incr failures
  }
}
if {$failures} {
  puts "CROSSINGS FAIL $failures"
  exit 1
}
puts "CROSSINGS PASS"
