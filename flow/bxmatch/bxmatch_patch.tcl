# Release 2.2 stage 1: the readout BX match, wired from spare cells
#
# Release 2.0's final database gains the logic of eco/rtl.patch in metal
# alone. Every cell keeps its master and place; only pins move between nets.
#
#   rdo_req_bx[8+i] -> port buffer -> spare flop i on the request register's
#   gated clock, stitched into the request register's scan chain
#   eq_i = rec_i XNOR req_i, an AO22 with two inverters (the flop gives ~req_i)
#   match = NOR(NAND(eq0, eq1), NAND(eq2, eq3))
#   response bit 383 load: AO21(rd_out[63], match, tie) in place of rd_out[63]
#
# rec_i is SRAM 5's rd_out[8+i] (record bit 328+i). REVISION bit 1 moves from
# its TIELO to the TIEHI beside it. The changed nets are routed on M2 to M7.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] bxmatch_spares.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set chains_in $::env(BXMATCH_CHAINS_IN)
set chains_out $::env(BXMATCH_CHAINS_OUT)

# The stage reports its new paths at SS alone; hold at FF is judged by the
# next stage in a session of its own.
bxmatch_read $start slow
set block [ord::get_db_block]
set before [eco_snapshot]

# design objects
set sram [$block findInst u_event_buffer.u_sram5.u_ram]
set request_gate [$block findInst u_event_buffer.u_request_gate.u_icg]
if {$sram eq "NULL" || $request_gate eq "NULL"} {
  error "bxmatch: SRAM 5 or the request clock gate is missing"
}
set request_clock [[$request_gate findITerm GCLK] getNet]
set request_flops {}
foreach iterm [$request_clock getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^u_event_buffer\.request_addr\\\[(\d)\\\]} [$inst getName] -> bit]} {
    dict set request_flops $bit $inst
  }
}
if {[dict size $request_flops] != 8} {
  error "bxmatch: [dict size $request_flops] request address flops on [$request_clock getName], 8 expected"
}

set response_flop ""
foreach inst [$block getInsts] {
  if {[regexp {^u_event_buffer\.response\\\[383\\\]} [$inst getName]]} {
    set response_flop $inst
  }
}
if {$response_flop eq ""} {
  error "bxmatch: no flop of response bit 383"
}

# The one load of rd_out[63] must be the gate that drives response bit 383.
set valid_net [[$sram findITerm {rd_out[63]}] getNet]
set valid_loads {}
foreach iterm [$valid_net getITerms] {
  if {[$iterm getInst] ne $sram} {
    lappend valid_loads $iterm
  }
}
if {[llength $valid_loads] != 1} {
  error "bxmatch: rd_out\[63\] has [llength $valid_loads] loads, 1 expected"
}
set valid_load [lindex $valid_loads 0]
set response_gate [$valid_load getInst]
set response_d [[$response_flop findITerm D] getNet]
if {[lsearch [lmap iterm [$response_d getITerms] {$iterm getInst}] $response_gate] < 0} {
  error "bxmatch: rd_out\[63\] does not drive the D input of response bit 383 through one gate"
}
puts "bxmatch: response bit 383 is [$response_flop getName], loaded through [$response_gate getName]/[[$valid_load getMTerm] getName]"

set record_nets {}
for {set i 0} {$i < 4} {incr i} {
  lappend record_nets [[$sram findITerm "rd_out\[[expr {8 + $i}]\]"] getNet]
}

set ports {}
for {set i 0} {$i < 4} {incr i} {
  set port [$block findBTerm "rdo_req_bx\[[expr {8 + $i}]\]"]
  set net [$port getNet]
  if {[llength [$net getITerms]] != 0} {
    error "bxmatch: rdo_req_bx\[[expr {8 + $i}]\] already has a load"
  }
  lappend ports $port
}

# spares
# Port buffers: the free buffer nearest each pin. Flops: nearest the request
# clock gate. Compare: an AO22 nearest the response flop for each bit, with
# the two inverters of its own group; the NANDs, the NOR and the AO21 nearest
# the response flop.
set port_buffers {}
foreach port $ports {
  set box [lindex [$port getBPins] 0]
  set box [$box getBBox]
  lappend port_buffers [spare_pick buf [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set gate_point [inst_center $request_gate]
set flops {}
for {set i 0} {$i < 4} {incr i} {
  lappend flops [spare_pick flop $gate_point]
}
set response_point [inst_center $response_flop]
set compares {}
set inverters {}
for {set i 0} {$i < 4} {incr i} {
  set ao22 [spare_pick ao22 $response_point]
  lappend compares $ao22
  set group [spare_group $ao22]
  lappend inverters [list [spare_take $group inv0] [spare_take $group inv1]]
}
set nand_low [spare_pick nand $response_point]
set nand_high [spare_pick nand $response_point]
set nor [spare_pick nor $response_point]
set and [spare_pick ao21 $response_point]

# The changed nets are routed alone, on M2 to M7, so the router is told of
# the edits as they are made.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# connections
set equal_nets {}
for {set i 0} {$i < 4} {incr i} {
  set bit [expr {8 + $i}]
  set buffer [lindex $port_buffers $i]
  set flop [lindex $flops $i]
  lassign [lindex $inverters $i] record_inverter request_inverter
  set compare [lindex $compares $i]
  set record_net [lindex $record_nets $i]

  spare_connect $buffer A [[lindex $ports $i] getNet]
  set input_net [new_net bxmatch_bx${bit}_in]
  spare_connect $buffer Y $input_net
  spare_connect $flop D $input_net
  spare_connect $flop CLK $request_clock
  # ~req
  set flop_net [new_net bxmatch_bx${bit}_qn]
  spare_connect $flop QN $flop_net

  # eq = rec & req | ~rec & ~req
  set record_inverted [new_net bxmatch_rec${bit}_n]
  set request_net [new_net bxmatch_req${bit}]
  spare_connect $record_inverter A $record_net
  spare_connect $record_inverter Y $record_inverted
  spare_connect $request_inverter A $flop_net
  spare_connect $request_inverter Y $request_net
  spare_connect $compare A1 $record_net
  spare_connect $compare A2 $request_net
  spare_connect $compare B1 $record_inverted
  spare_connect $compare B2 $flop_net
  set equal_net [new_net bxmatch_eq${bit}]
  spare_connect $compare Y $equal_net
  lappend equal_nets $equal_net
}

set low_net [new_net bxmatch_differ_low]
spare_connect $nand_low A [lindex $equal_nets 0]
spare_connect $nand_low B [lindex $equal_nets 1]
spare_connect $nand_low Y $low_net
set high_net [new_net bxmatch_differ_high]
spare_connect $nand_high A [lindex $equal_nets 2]
spare_connect $nand_high B [lindex $equal_nets 3]
spare_connect $nand_high Y $high_net
set match_net [new_net bxmatch_match]
spare_connect $nor A $low_net
spare_connect $nor B $high_net
spare_connect $nor Y $match_net

# rd_out[63] AND match; AO21's B stays on its tie net
set valid_matched [new_net bxmatch_valid]
$valid_load disconnect
$valid_load connect $valid_matched
touch_net $valid_matched
spare_connect $and A1 $valid_net
spare_connect $and A2 $match_net
spare_connect $and Y $valid_matched

# scan
# Each flop goes into the request register's chain right after the nearest
# request address flop whose successor in the chain is one too, so that both
# ends of its shift paths are clocked by the same gated clock. The flop takes
# that neighbour's scan enable.
set chains [read_chains $chains_in]
set taken {}
foreach flop $flops {
  set best ""
  set best_distance 0
  dict for {bit inst} $request_flops {
    set next [chain_next $chains $inst]
    if {$inst in $taken || $next eq "NULL" || [[$next findITerm CLK] getNet] ne $request_clock} {
      continue
    }
    set distance [point_distance [inst_center $inst] [inst_center $flop]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend taken $best
  set chains [chain_insert $chains $best $flop]
  spare_connect $flop SE [[$best findITerm SE] getNet]
}
write_chains $chains $chains_out

revision_set 1
route_touched

eco_changes $before "bxmatch patch"
spare_report
eco_extract
puts [format "bxmatch patch: setup %.2f ps, hold %.2f ps" [eco_worst max] [eco_worst min]]
new_path_report "bxmatch patch:" $flops $response_flop $and
spare_keep
write_db $out
