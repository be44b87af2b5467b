# Release 2.2 stage 2: hold on the new input paths, with spare cells alone
#
# The four new request flops take rdo_req_bx[11:8] with no delay in front of
# their port buffers, while their clock arrives through the tree and the
# request clock gate, so they miss hold at FF as the request address flops
# did before their hold buffers. A round measures hold at FF on the
# sign-off extraction, puts the nearest free spare buffers or inverter pairs
# in front of each flop that is under 13 ps, routes the changed nets and
# extracts again. An element with its wire gave about 18 ps at FF and 36 ps
# at SS in the first trial, so a round counts 15 and 30 to stay short of
# the target rather than over it. Rounds go on, up to four, while a flop is
# under 13 ps at FF or under 3 ps at SS.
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
set hold_target_slow 3.0
set hold_enough 11.0
set element_fast 15.0
set element_slow 30.0

eco_read $start {slow fast}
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
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  dict for {bit flop} $flops {
    set fast [path_slack fast min -to [get_pins [$flop getName]/D]]
    set slow [path_slack slow min -to [get_pins [$flop getName]/D]]
    if {$fast < $hold_target || $slow < $hold_target_slow} {
      set count [expr {max(1, int(ceil(($hold_target - $fast) / $element_fast)),
        int(ceil(($hold_target_slow - $slow) / $element_slow)))}]
      dict set short $bit $count
    }
  }
  set others {}
  foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_enough \
      -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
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
      lappend others [$inst findITerm $pin_name]
    }
  }
  if {[dict size $short] == 0 && [llength $others] == 0} {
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
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  eco_extract
  puts [format "bxmatch hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
  new_path_report "bxmatch hold round $round:" [dict values $flops] $response_flop $and
}

eco_changes $before "bxmatch hold"
spare_report
spare_keep
write_db $out
