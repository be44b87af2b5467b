# Integration test of the hand-off views: the macro alone in a trial top,
# its supplies joined to the top's grid and its signal pins routed to ports

set start [clock milliseconds]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

source tests/top/floorplan.tcl
source tests/top/grid.tcl
source tests/top/route.tcl

write_def $::env(TOP_DIR)/top.def

# verdict
puts [format "top test: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $failures] != 0} {
  puts "TOP TEST FAIL ([llength $failures]): [join $failures {; }]"
  exit 1
}
puts "TOP TEST PASS"
