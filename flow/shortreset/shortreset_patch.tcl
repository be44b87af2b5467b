# Release 2.4 stage 1: the status crossing's own synchronizer of settling, from spare cells
#
# Release 2.3's final database gains the logic of eco/shortreset/rtl.patch in
# metal alone. Settling is ~settle_count[4], high from a core reset until
# 16 clk cycles after it. Two spare flops, each on the pclk leaf nearest
# it, take it across, and the second one's QN, ~settling on the APB side,
# takes the place of ~core_in_reset_apb at release 2.3's status clear NAND,
# so the copies clear on prst | settling_apb:
#
#   settle_count[4] QN -> inverter (in place) -> flop 1 D
#   flop 1 QN -> flop 2 D, flop 2 QN -> clear NAND pin B
#
# Both flops join the pclk chain together after the nearest flop of it, with
# its scan enable. REVISION moves from 0x0203 to 0x0204: bits 0 and 1 go back
# to their TIELO cells and bit 2 moves to the TIEHI beside its TIELO. The
# changed nets are routed on M2 to M7, the clock leaf on M4 to M7.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] ../bxmatch/bxmatch_spares.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set chains_in $::env(SHORTRESET_CHAINS_IN)
set chains_out $::env(SHORTRESET_CHAINS_OUT)

bxmatch_read $start slow
set block [ord::get_db_block]
set before [eco_snapshot]

# design objects
set settle [$block findInst {u_status_cdc.settle_count\[4\]$_DFFE_PP_}]
set core_reset_sync [$block findInst {u_config_cdc.u_core_reset_sync.sync_second$_DFF_P_}]
set clear_net [$block findNet status_clear]
if {$settle eq "NULL" || $core_reset_sync eq "NULL" || $clear_net eq "NULL"} {
  error "shortreset: settle_count\[4\], the core reset synchronizer or release 2.3's status_clear is missing"
}

# settle_count[4] itself, from the inverter on its QN
set settle_n [[$settle findITerm QN] getNet]
set settle_net ""
foreach iterm [$settle_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
    set settle_net [[$inst findITerm Y] getNet]
    break
  }
}
if {$settle_net eq ""} {
  error "shortreset: no inverter on settle_count\[4\]'s QN ([$settle_n getName])"
}

# release 2.3's clear: NAND(~prst, ~core_in_reset_apb)
set clear_gate ""
foreach iterm [$clear_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clear_gate [$iterm getInst]
  }
}
if {$clear_gate eq "" || ![string match NAND2x* [[$clear_gate getMaster] getName]]} {
  error "shortreset: status_clear is not driven by a NAND2"
}
set core_reset_n [[$core_reset_sync findITerm QN] getNet]
set clear_pin [$clear_gate findITerm B]
if {[$clear_pin getNet] ne $core_reset_n} {
  error "shortreset: [$clear_gate getName]/B is not on ~core_in_reset_apb ([$core_reset_n getName])"
}
puts "shortreset: settle_count\[4\] [$settle_net getName], clear [$clear_gate getName]"

# the pclk leaf whose flop lies nearest a point, and that flop
proc pclk_leaf_near {point} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_leaf_\d+_pclk$} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set distance [point_distance [inst_center [$iterm getInst]] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $net [$iterm getInst]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "shortreset: no pclk leaf"
  }
  return $best
}

# spares nearest the clear NAND
set first [spare_pick flop [inst_center $clear_gate]]
set second [spare_pick flop [inst_center $clear_gate]]

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# synchronizer
set first_n [new_net shortreset_settling_first]
set settling_apb_n [new_net shortreset_settling_apb_n]
foreach flop [list $first $second] {
  set leaf [lindex [pclk_leaf_near [inst_center $flop]] 0]
  spare_connect $flop CLK $leaf
  puts "shortreset: [$flop getName] on [$leaf getName]"
}
spare_connect $first D $settle_net
spare_connect $first QN $first_n
spare_connect $second D $first_n
spare_connect $second QN $settling_apb_n
spare_connect $clear_gate B $settling_apb_n

# scan: both flops after the nearest flop of the pclk chain that has a
# successor, with its scan enable
set chains [read_chains $chains_in]
set best ""
foreach chain $chains {
  lassign $chain header names
  if {![string match "* clock pclk *" "$header "]} {
    continue
  }
  foreach name [lrange $names 0 end-1] {
    set inst [$block findInst $name]
    set distance [point_distance [inst_center $inst] [inst_center $first]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "shortreset: no pclk chain"
}
set chains [chain_insert $chains $best $first]
set chains [chain_insert $chains $first $second]
foreach flop [list $first $second] {
  spare_connect $flop SE [[$best findITerm SE] getNet]
}
write_chains $chains $chains_out

revision_clear 0
revision_clear 1
revision_set 2
route_touched

eco_changes $before "shortreset patch"
spare_report
eco_extract
puts [format "shortreset patch: setup %.2f ps, hold %.2f ps" [eco_worst max] [eco_worst min]]
foreach pin [list [$first getName]/D [$first getName]/SI [$second getName]/D [$second getName]/SI] {
  puts [format "shortreset patch: slow %-28s setup %8s  hold %8s" $pin \
    [path_slack slow max -to [get_pins $pin]] [path_slack slow min -to [get_pins $pin]]]
}
spare_keep
write_db $out
