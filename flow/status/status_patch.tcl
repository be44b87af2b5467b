# Release 2.3 stage 1: the status crossing repair, wired from spare cells
#
# Release 2.2's final database gains the logic of eco/status/rtl.patch in
# metal alone. On the APB side of the status crossing the synchronized APB
# reset (prst) feeds the NOR that gives the acknowledge's next state and the
# OR that enables the two copies, and ~prst is the copies' reset term (pin
# A3 of the AO32 in front of each copy). The change:
#
#   clear = NAND(~prst, ~core_in_reset_apb) takes prst's place at the OR
#   the copies' 32 reset term pins move from ~prst, which other APB logic
#           shares, to a spare inverter of clear
#   acknowledge next state = AO21(next, next, prst), so an APB reset sets it
#
# REVISION bit 0 moves from its TIELO to the TIEHI beside it. The changed
# nets are routed on M2 to M7.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] ../bxmatch/bxmatch_spares.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)

bxmatch_read $start slow
set block [ord::get_db_block]
set before [eco_snapshot]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "status: net [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_is {inst pattern} {
  string match $pattern [[$inst getMaster] getName]
}

# design objects
set acknowledge [$block findInst {u_status_cdc.acknowledge$_DFFE_PP_}]
set request_sync [$block findInst {u_status_cdc.u_request_sync.sync_second$_DFF_P_}]
set core_reset_sync [$block findInst {u_config_cdc.u_core_reset_sync.sync_second$_DFF_P_}]
if {$acknowledge eq "NULL" || $request_sync eq "NULL" || $core_reset_sync eq "NULL"} {
  error "status: the acknowledge, the request synchronizer or the core reset synchronizer is missing"
}
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^u_status_cdc\.(record|drop)_count_apb\\\[\d+\\\]} [$inst getName]]} {
    lappend copies $inst
  }
}
if {[llength $copies] != 32} {
  error "status: [llength $copies] copy flops, 32 expected"
}

# prst: the NOR's input that is not the request synchronizer's QN
set next_net [[$acknowledge findITerm D] getNet]
set next_gate [net_driver $next_net]
if {![master_is $next_gate NOR2x*]} {
  error "status: the acknowledge's D is driven by [$next_gate getName], not a NOR2"
}
set request_n [[$request_sync findITerm QN] getNet]
set reset_net ""
foreach pin {A B} {
  set net [[$next_gate findITerm $pin] getNet]
  if {$net ne $request_n} {
    set reset_net $net
  }
}
if {$reset_net eq "" || [[$next_gate findITerm A] getNet] eq [[$next_gate findITerm B] getNet]} {
  error "status: the acknowledge's NOR does not take the request synchronizer and one other net"
}
set reset_inverter [net_driver $reset_net]
if {![master_is $reset_inverter INVx*]} {
  error "status: prst ([$reset_net getName]) is driven by [$reset_inverter getName], not an inverter"
}
set reset_n [[$reset_inverter findITerm A] getNet]

# the copies' enable OR, among prst's loads
set enable_pin ""
foreach iterm [net_loads $reset_net] {
  set inst [$iterm getInst]
  if {$inst ne $next_gate && [master_is $inst OR2x*]} {
    if {$enable_pin ne ""} {
      error "status: prst drives two ORs"
    }
    set enable_pin $iterm
  }
}
if {$enable_pin eq ""} {
  error "status: prst drives no OR besides the acknowledge's NOR"
}

# The copies' reset term: pin A3 of the AO32 that drives each copy's D, one
# net for all 32.
set term_pins {}
set term_net ""
foreach copy $copies {
  set gate [net_driver [[$copy findITerm D] getNet]]
  if {![master_is $gate AO32x*]} {
    error "status: [$copy getName] is not loaded through an AO32"
  }
  set pin [$gate findITerm A3]
  if {$term_net eq ""} {
    set term_net [$pin getNet]
  } elseif {[$pin getNet] ne $term_net} {
    error "status: [$copy getName] takes its reset term from [[$pin getNet] getName], not [$term_net getName]"
  }
  lappend term_pins $pin
}
set term_driver [net_driver $term_net]
if {$term_net ne $reset_n && !([master_is $term_driver INVx*] && [[$term_driver findITerm A] getNet] eq $reset_net)} {
  error "status: the copies' reset term [$term_net getName] is neither ~prst nor an inverter of prst"
}
puts "status: the copies' reset term is [$term_net getName], with [llength [net_loads $term_net]] loads"
puts "status: prst is [$reset_net getName]; enable [[$enable_pin getInst] getName], acknowledge [$next_gate getName]"

set core_reset_n [[$core_reset_sync findITerm QN] getNet]

# spares nearest the gates they feed
set nand [spare_pick nand [inst_center [$enable_pin getInst]]]
set inverter [spare_pick inv [inst_center [$enable_pin getInst]]]
set ao21 [spare_pick ao21 [inst_center $acknowledge]]

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# copies: clear on either reset
set clear_net [new_net status_clear]
spare_connect $nand A $reset_n
spare_connect $nand B $core_reset_n
spare_connect $nand Y $clear_net
touch_net $reset_net
$enable_pin disconnect
$enable_pin connect $clear_net
set clear_n [new_net status_clear_n]
spare_connect $inverter A $clear_net
spare_connect $inverter Y $clear_n
touch_net $term_net
foreach pin $term_pins {
  $pin disconnect
  $pin connect $clear_n
}

# acknowledge: set by the APB reset
set acknowledge_next [new_net status_acknowledge_next]
touch_net $next_net
[$acknowledge findITerm D] disconnect
spare_connect $ao21 A1 $next_net
spare_connect $ao21 A2 $next_net
spare_connect $ao21 B $reset_net
spare_connect $ao21 Y $acknowledge_next
[$acknowledge findITerm D] connect $acknowledge_next

revision_set 0
route_touched

eco_changes $before "status patch"
spare_report
eco_extract
puts [format "status patch: setup %.2f ps, hold %.2f ps" [eco_worst max] [eco_worst min]]
set endpoints [concat [list [$acknowledge getName]] [lmap copy $copies {$copy getName}]]
foreach name $endpoints {
  puts [format "status patch: slow %-40s setup at D %8s  hold at D %8s" $name \
    [path_slack slow max -to [get_pins $name/D]] [path_slack slow min -to [get_pins $name/D]]]
}
spare_keep
write_db $out
