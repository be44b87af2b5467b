# Global and detailed routing of the macro's signal nets to the top's ports

set_routing_layers -signal M2-M7
set drc_report $::env(TOP_DIR)/route_drc.rpt
file delete $drc_report

set routed_ok 1
if {[catch {global_route} result]} {
  fail "router: global_route: $result"
  set routed_ok 0
} elseif {[catch {detailed_route -output_drc $drc_report} result]} {
  fail "router: detailed_route: $result"
  set routed_ok 0
}

# violations
# The router writes its report even when it is clean. A report that holds
# text but no violation entry was not understood, and fails.
if {$routed_ok} {
  if {![file exists $drc_report]} {
    fail "router: no violation report"
  } else {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      fail "router: violation report not understood"
    }
    puts "router: $violations violations after detailed routing"
    if {$violations != 0} {
      fail "router: $violations violations"
    }
  }
}

# routed nets
# A net counts as routed when its wire reaches both its port and its pin.
proc touches {wire_box shape_box} {
  return [expr {[$wire_box xMin] <= [$shape_box xMax] && [$wire_box xMax] >= [$shape_box xMin]
    && [$wire_box yMin] <= [$shape_box yMax] && [$wire_box yMax] >= [$shape_box yMin]}]
}
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set wire_box [$wire getBBox]
  set port_box [[$block findBTerm [$net getName]] getBBox]
  set pin_box [[$macro findITerm [$net getName]] getBBox]
  if {[touches $wire_box $port_box] && [touches $wire_box $pin_box]} {
    incr routed_nets
  }
}
puts "router: $routed_nets of $signal_nets signal nets routed"
if {$signal_nets != $port_count || $routed_nets != $signal_nets} {
  fail "router: $routed_nets of $signal_nets nets routed, $port_count ports"
}
