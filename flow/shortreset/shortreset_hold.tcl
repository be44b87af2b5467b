# Release 2.4 stage 2: hold at FF after the patch, with spare cells alone
#
# The patch adds two pclk flops with their shift paths and moves the status
# clear to the second one, so the endpoints are the second flop's D, both
# flops' SI, the scan input after them and the 32 copies. A round measures
# hold at FF on the sign-off extraction, as release 2.3's hold stage does,
# and puts the nearest free spare buffer or inverter pair in front of every
# endpoint under 11 ps. Rounds go on, up to four, while an endpoint is short.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] ../bxmatch/bxmatch_spares.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_enough 11.0

bxmatch_read $start fast
eco_extract
set block [ord::get_db_block]
set before [eco_snapshot]

set pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_status_cdc\.(record_count_apb|drop_count_apb)} [$inst getName]]} {
    lappend pins [$inst getName]/D
  }
}
if {[llength $pins] != 32} {
  error "shortreset hold: [llength $pins] copy flops, 32 expected"
}
foreach name {shortreset_settling_first shortreset_settling_apb_n} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shortreset hold: net $name is missing"
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$name eq "shortreset_settling_first"} {
        set first [$iterm getInst]
      }
    } elseif {$pin in {D SI}} {
      lappend pins [[$iterm getInst] getName]/$pin
    }
  }
}
# The first flop's D comes from clk, where the crossing has a max delay alone.
lappend pins [$first getName]/SI
puts "shortreset hold: [llength $pins] endpoints"

set_routing_layers -signal M2-M7 -clock M4-M7
for {set round 1} {$round <= 5} {incr round} {
  set slacks [openroad_hold $hold_enough $pins]
  set short {}
  dict for {name slack} $slacks {
    if {![string is double -strict $slack]} {
      error "shortreset hold: no hold path into $name"
    }
    if {$name in $pins} {
      puts [format "shortreset hold check %d: %s %.2f ps at FF" $round $name $slack]
    }
    if {$slack >= $hold_enough} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      error "shortreset hold: endpoint $name not understood"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "shortreset hold: endpoint $name not found in the database"
    }
    puts [format "shortreset hold check %d: %s %.2f ps at FF, short" $round $name $slack]
    lappend short [$inst findITerm $pin_name]
  }
  if {[llength $short] == 0} {
    puts "shortreset hold: every endpoint at least $hold_enough ps at FF"
    break
  }
  if {$round == 5} {
    error "shortreset hold: still short after four rounds"
  }
  global_route -start_incremental
  foreach pin $short {
    set inst [$pin getInst]
    delay_insert $pin [delay_pick [inst_center $inst]] shortreset_hold_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    puts "shortreset hold round $round: a delay element in front of [$inst getName]/[[$pin getMTerm] getName]"
  }
  route_touched
  eco_extract
  puts [format "shortreset hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
}

eco_changes $before "shortreset hold"
spare_report
spare_keep
write_db $out
