# Hold slack at FF of the endpoints under a limit, and of chosen pins, in an
# OpenROAD session of the own timing checks (scripts/timing_load.tcl) on the
# DEF and SPEF that an ECO round has just written

source $::env(BXMATCH_TIMING_LOAD)
load_timing

foreach path [find_timing_paths -path_delay min -slack_max $::env(BXMATCH_HOLD_LIMIT) \
    -group_path_count 100000 -endpoint_path_count 1] {
  puts "endpoint [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
}
foreach name $::env(BXMATCH_HOLD_PINS) {
  set paths [find_timing_paths -path_delay min -to [get_pins $name]]
  if {[llength $paths] == 0} {
    puts "pin $name none"
  } else {
    puts "pin $name [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}
puts "hold slacks: done"
