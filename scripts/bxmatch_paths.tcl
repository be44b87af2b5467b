# Setup and hold slack of release 2.2's new paths at one corner of the func
# mode, in a session of the own timing checks (scripts/timing_load.tcl) on
# the routed DEF of a release 2.2 layout
#
# The paths are found from the nets that the patch stage names:
#   port    rdo_req_bx[i] to the D pin of its new flop, the driver of
#           bxmatch_bx<i>_qn (through the port buffer and any hold buffers)
#   flop    from that flop to any endpoint
#   record  SRAM 5's rd_out[8 + i] through the compare (bxmatch_rec<i>_n)
#   valid   rd_out[63] through the AND into response bit 383 (bxmatch_valid)
# One line each: "path NAME CORNER setup SLACK hold SLACK ENDPOINT", in ps.
# A net, pin or path that is missing stops the report with an error, so a
# layout without the ECO fails here.

source [file join [file dirname [info script]] timing_load.tcl]

set corner [setting TIMING_CORNER]
load_timing

proc only_pin {net direction} {
  set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "net $net has [llength $pins] $direction pins, 1 expected"
  }
  return $pins
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "no slack for $args"
  }
  list $slack [get_full_name [get_property $path endpoint]]
}

proc report {name args} {
  lassign [worst -path_delay max {*}$args] setup setup_end
  lassign [worst -path_delay min {*}$args] hold hold_end
  puts [format "path %-8s %s setup %8.2f hold %8.2f %s | %s" $name $::corner \
    $setup $hold $setup_end $hold_end]
}

for {set bit 8} {$bit < 12} {incr bit} {
  set flop [get_cells -of_objects [only_pin bxmatch_bx${bit}_qn output]]
  set flop_d [get_pins "[get_full_name $flop]/D"]
  report port$bit -from [get_ports "rdo_req_bx\[$bit\]"] -to $flop_d
  report flop$bit -from $flop
  report record$bit -through [only_pin bxmatch_rec${bit}_n output]
}
report valid -through [only_pin bxmatch_valid output]
puts "bxmatch paths: done"
