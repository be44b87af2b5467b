# Hold at FF by rounds, with spare cells alone, shared by the hold stages of
# releases 2.3 and 2.4
#
# A round measures hold at FF on the sign-off extraction in an OpenROAD
# session of the own timing checks and puts the nearest free spare buffer or
# inverter pair in front of every endpoint under the limit. Rounds go on, up
# to four, while an endpoint is short. Messages and cell names start with
# the label.

# The D pins of the flops whose names match pattern, which must be count
# flops (what names them in the error).
proc flop_d_pins {label pattern count what} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend pins [$inst getName]/D
    }
  }
  if {[llength $pins] != $count} {
    error "$label hold: [llength $pins] $what, $count expected"
  }
  return $pins
}

proc hold_rounds {label pins hold_enough} {
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  for {set round 1} {$round <= 5} {incr round} {
    set slacks [openroad_hold $hold_enough $pins]
    set short {}
    dict for {name slack} $slacks {
      if {![string is double -strict $slack]} {
        error "$label hold: no hold path into $name"
      }
      if {$name in $pins} {
        puts [format "$label hold check %d: %s %.2f ps at FF" $round $name $slack]
      }
      if {$slack >= $hold_enough} {
        continue
      }
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        error "$label hold: endpoint $name not understood"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$label hold: endpoint $name not found in the database"
      }
      puts [format "$label hold check %d: %s %.2f ps at FF, short" $round $name $slack]
      lappend short [$inst findITerm $pin_name]
    }
    if {[llength $short] == 0} {
      puts "$label hold: every endpoint at least $hold_enough ps at FF"
      break
    }
    if {$round == 5} {
      error "$label hold: still short after four rounds"
    }
    global_route -start_incremental
    foreach pin $short {
      set inst [$pin getInst]
      delay_insert $pin [delay_pick [inst_center $inst]] ${label}_hold_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
      puts "$label hold round $round: a delay element in front of [$inst getName]/[[$pin getMTerm] getName]"
    }
    route_touched
    eco_extract
    puts [format "$label hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
  }
}
