read_db $::env(SLACK_ODB)
foreach liberty $::env(SLACK_LIBERTY) {
  read_liberty $liberty
}
if {$::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
}
foreach sdc $::env(SLACK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set stream [open $::env(SLACK_OUT) w]
puts $stream "hold [worst_slack -min]"
puts $stream "setup [worst_slack -max]"
puts $stream "tns [total_negative_slack -max]"
foreach pin $::env(SLACK_PINS) {
  set hold [get_property [get_pins $pin] slack_min]
  puts $stream "pin $pin $hold"
}
close $stream
