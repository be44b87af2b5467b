# Release 2.2 stage 2: hold on the new input paths, with spare cells alone
#
# The four new request flops take rdo_req_bx[11:8] with no delay in front of
# their port buffers, while their clock arrives through the tree and the
# request clock gate, so they miss hold at FF as the request address flops
# did before their hold buffers. A round measures hold at FF on the
# sign-off extraction, puts the nearest free spare buffers or inverter
# pairs in front of each flop that is under 13 ps, routes the changed nets
# and extracts again. An element with its wire gave about 18 ps at FF in the
# first trial, so a round counts 15 to stay short of the target rather than
# over it. Rounds go on, up to four, while an endpoint is short.
#
# Hold is measured in an OpenROAD session of the own timing checks, because
# laypnr's timing read 12.30 ps on the derivative's request address flops
# where sign-off found 10.01 ps and the own checks 9.23 ps. Hold at SS has
# far more margin, and the own timing checks and sign-off judge it.
#
# The four new clock pins on the request clock net delay that net a little,
# which takes hold at the request address flops' scan inputs under the
# release layout's 12 ps. Any other endpoint that the change leaves under
# 11 ps at FF gets a delay element in the same way, one a round.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] bxmatch_spares.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_target 13.0
set hold_enough 11.0
set element_fast 15.0

bxmatch_read $start fast
eco_extract
set block [ord::get_db_block]
set before [eco_snapshot]

# the new flops, by their output nets
set flops {}
for {set bit 8} {$bit < 12} {incr bit} {
  set net [$block findNet bxmatch_bx${bit}_qn]
  if {$net eq "NULL"} {
    error "bxmatch hold: no net bxmatch_bx${bit}_qn, the patch stage has not run"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set flops $bit [$iterm getInst]
    }
  }
}
set response_flop ""
foreach inst [$block getInsts] {
  if {[regexp {^u_event_buffer\.response\\\[383\\\]} [$inst getName]]} {
    set response_flop $inst
  }
}
set and ""
foreach iterm [[$block findNet bxmatch_valid] getITerms] {
  if {[$iterm isOutputSignal]} {
    set and [$iterm getInst]
  }
}
new_path_report "bxmatch hold start:" [dict values $flops] $response_flop $and

set_routing_layers -signal M2-M7 -clock M4-M7
set pins [lmap flop [dict values $flops] {string cat [$flop getName] /D}]
for {set round 1} {$round <= 5} {incr round} {
  set slacks [openroad_hold $hold_enough $pins]
  set short {}
  dict for {bit flop} $flops {
    set fast [dict get $slacks [$flop getName]/D]
    if {![string is double -strict $fast]} {
      error "bxmatch hold: no hold path into [$flop getName]/D"
    }
    puts [format "bxmatch hold check %d: %s/D %.2f ps at FF" $round [$flop getName] $fast]
    if {$fast < $hold_target} {
      dict set short $bit [expr {max(1, int(ceil(($hold_target - $fast) / $element_fast)))}]
    }
  }
  set others {}
  dict for {name slack} $slacks {
    if {![string is double -strict $slack] || $slack >= $hold_enough
        || ![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "bxmatch hold: endpoint $name not found in the database"
    }
    if {$inst ni [dict values $flops]} {
      puts [format "bxmatch hold check %d: %s %.2f ps at FF" $round $name $slack]
      lappend others [$inst findITerm $pin_name]
    }
  }
  if {[dict size $short] == 0 && [llength $others] == 0} {
    puts "bxmatch hold: every new flop at least $hold_target ps and every other endpoint at least $hold_enough ps at FF"
    break
  }
  if {$round == 5} {
    puts "bxmatch hold: still short after four rounds"
    break
  }
  global_route -start_incremental
  foreach pin $others {
    set inst [$pin getInst]
    delay_insert $pin [delay_pick [inst_center $inst]] bxmatch_hold_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    puts "bxmatch hold round $round: a delay element in front of [$inst getName]/[[$pin getMTerm] getName]"
  }
  dict for {bit count} $short {
    set flop [dict get $flops $bit]
    set pin [$flop findITerm D]
    for {set k 0} {$k < $count} {incr k} {
      delay_insert $pin [delay_pick [inst_center $flop]] bxmatch_bx${bit}_hold
    }
    puts "bxmatch hold round $round: $count delay elements in front of [$flop getName] (bx\[$bit\])"
  }
  route_touched
  eco_extract
  puts [format "bxmatch hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
  new_path_report "bxmatch hold round $round:" [dict values $flops] $response_flop $and
}

eco_changes $before "bxmatch hold"
spare_report
spare_keep
write_db $out
