# Release 2.3 stage 2: hold at FF after the patch, with spare cells alone
#
# The patch adds a gate in front of the acknowledge and moves two pins of
# the copies' enable logic, all on pclk, so no hold loss is expected. A round
# measures hold at FF on the sign-off extraction in an OpenROAD session of
# the own timing checks, as release 2.2's hold stage does, and puts the
# nearest free spare buffer or inverter pair in front of every endpoint
# under 11 ps. Rounds go on, up to four, while an endpoint is short.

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
  if {[regexp {^u_status_cdc\.(acknowledge|record_count_apb|drop_count_apb)} [$inst getName]]} {
    lappend pins [$inst getName]/D
  }
}
if {[llength $pins] != 33} {
  error "status hold: [llength $pins] acknowledge and copy flops, 33 expected"
}

set_routing_layers -signal M2-M7 -clock M4-M7
for {set round 1} {$round <= 5} {incr round} {
  set slacks [openroad_hold $hold_enough $pins]
  set short {}
  dict for {name slack} $slacks {
    if {![string is double -strict $slack]} {
      error "status hold: no hold path into $name"
    }
    if {$name in $pins} {
      puts [format "status hold check %d: %s %.2f ps at FF" $round $name $slack]
    }
    if {$slack >= $hold_enough} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      error "status hold: endpoint $name not understood"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "status hold: endpoint $name not found in the database"
    }
    puts [format "status hold check %d: %s %.2f ps at FF, short" $round $name $slack]
    lappend short [$inst findITerm $pin_name]
  }
  if {[llength $short] == 0} {
    puts "status hold: every endpoint at least $hold_enough ps at FF"
    break
  }
  if {$round == 5} {
    error "status hold: still short after four rounds"
  }
  global_route -start_incremental
  foreach pin $short {
    set inst [$pin getInst]
    delay_insert $pin [delay_pick [inst_center $inst]] status_hold_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    puts "status hold round $round: a delay element in front of [$inst getName]/[[$pin getMTerm] getName]"
  }
  route_touched
  eco_extract
  puts [format "status hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
}

eco_changes $before "status hold"
spare_report
spare_keep
write_db $out
