# Clock insertion delay of the hand-off netlist and SPEF, one corner a session
#
#   INSERTION_DIR    folder of make views (kecapi_trg.v, kecapi_trg.spef)
#   INSERTION_LIBS   the corner's Liberty files
#   INSERTION_CORNER name for the report
#
# The clocks are created on their ports with no input slew, no derate and no
# other constraint, and propagated. For each clock the late rising arrival is
# given at the clock pins of its registers (min, mean, max) and at the SRAM
# clock pins (min to max).

set views $::env(INSERTION_DIR)
set corner $::env(INSERTION_CORNER)
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_verilog $views/kecapi_trg.v
link_design kecapi_trg
read_spef $views/kecapi_trg.spef
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

foreach clock {clk pclk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL insertion $clock $corner: no arrival at [get_full_name $pin]"
      exit 1
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      lappend srams $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    puts "FAIL insertion $clock $corner: no register"
    exit 1
  }
  set sorted [lsort -real $registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set line [format "insertion %s %s: registers %d, min / mean / max %.1f / %.1f / %.1f ps" $clock $corner \
    [llength $registers] [lindex $sorted 0] $mean [lindex $sorted end]]
  if {[llength $srams]} {
    set sorted [lsort -real $srams]
    append line [format "; SRAM clock pins %d, %.1f to %.1f ps" [llength $srams] [lindex $sorted 0] [lindex $sorted end]]
  }
  puts $line
}
