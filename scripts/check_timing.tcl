# Setup, hold and SRAM clock arrival of one mode and corner on the routed DEF
#
#   TIMING_DEF, TIMING_SPEF, TIMING_LIBS, TIMING_SDC  what the session reads
#   TIMING_MODE, TIMING_CORNER                         names for the report
#   TIMING_SETUP_LIMIT   least setup slack in ps (empty: reported only)
#   TIMING_HOLD_LIMIT    least hold slack in ps (empty: reported only)
#   TIMING_SRAM_LIMIT    largest SRAM clock offset in ps (empty: no table)
#
# Hold is counted at every endpoint that has a hold check: register data,
# scan and enable pins, SRAM inputs and output ports.

set script_dir [file dirname [info script]]
source $script_dir/check_count.tcl
source $script_dir/timing_load.tcl

set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set setup_limit [setting TIMING_SETUP_LIMIT none]
set hold_limit [setting TIMING_HOLD_LIMIT none]
set sram_limit [setting TIMING_SRAM_LIMIT none]

if {[catch {load_timing} message]} {
  check "timing $mode $corner" 0 "session failed: $message"
  exit 1
}

proc main {mode corner setup_limit hold_limit sram_limit} {
  # setup
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {![string is double -strict $setup]} {
    check "setup $mode $corner" 0 "no setup slack"
  } elseif {$setup_limit ne "none"} {
    check "setup $mode $corner" [expr {$setup >= $setup_limit}] \
      [format "worst %.2f ps, at least %s" $setup $setup_limit]
  } else {
    puts [format "setup $mode $corner: worst %.2f ps" $setup]
  }

  # hold at every endpoint
  set endpoints [all_registers -data_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    foreach pin [get_pins [get_full_name $sram]/* -filter "direction == input"] {
      if {[get_property $pin name] ne "clk"} {
        lappend endpoints $pin
      }
    }
  }
  set endpoints [concat $endpoints [all_outputs]]
  set bins {10 12 15}
  set under [dict create 10 0 12 0 15 0]
  set timed 0
  set worst ""
  set worst_pin ""
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    incr timed
    foreach bin $bins {
      if {$slack < $bin} {
        dict incr under $bin
      }
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$timed == 0} {
    check "hold $mode $corner" 0 "no endpoint has a hold check"
  } else {
    puts [format "hold $mode $corner: %d endpoints timed, under 10 ps %d, under 12 ps %d, under 15 ps %d" \
      $timed [dict get $under 10] [dict get $under 12] [dict get $under 15]]
    set detail [format "worst %.2f ps at %s" $worst $worst_pin]
    if {$hold_limit ne "none"} {
      check "hold $mode $corner" [expr {$worst >= $hold_limit}] "$detail, at least $hold_limit"
    } else {
      puts "hold $mode $corner: $detail"
    }
  }

  # insertion delay: mean clock arrival at the registers of each clock
  foreach clock [all_clocks] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set sum 0.0
    set count 0
    foreach pin $pins {
      if {[catch {clock_arrival $pin} arrival]} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count} {
      puts [format "insertion [get_name $clock] $mode $corner: %.1f ps mean over %d register clock pins" \
        [expr {$sum / $count}] $count]
    }
  }

  # SRAM clock arrival against the registers around each SRAM
  if {$sram_limit ne "none"} {
    set rows 0
    puts [format "%-32s %9s %9s %9s %9s" "SRAM ($corner)" "clk ps" registers "mean ps" "offset"]
    foreach {sram clock_pins} [sram_registers] {
      if {[llength $clock_pins] == 0} {
        check "SRAM clock $sram" 0 "no register found around it"
        continue
      }
      set sum 0.0
      foreach clock_pin $clock_pins {
        set sum [expr {$sum + [clock_arrival [get_pins $clock_pin]]}]
      }
      set mean [expr {$sum / [llength $clock_pins]}]
      set arrival [clock_arrival [get_pins $sram/clk]]
      set offset [expr {$arrival - $mean}]
      puts [format "%-32s %9.1f %9d %9.1f %+9.1f" $sram $arrival [llength $clock_pins] $mean $offset]
      check "SRAM clock $sram $corner" [expr {abs($offset) <= $sram_limit}] \
        [format "%+.1f ps from its registers' mean, within %s" $offset $sram_limit]
      incr rows
    }
    if {$rows != 6} {
      check "SRAM clock table $corner" 0 "$rows SRAMs found, 6 expected"
    }
  }
}

# An error in any part fails the check rather than cutting the report short.
if {[catch {main $mode $corner $setup_limit $hold_limit $sram_limit} message]} {
  check "timing $mode $corner" 0 "stopped: $message"
}
puts "checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
