# ECO stage 1: each SRAM clock buffer re-driven from a tree net of the right
# latency
#
# Each SRAM is clocked through its own clock gate, whose clock pin the clock
# tree stage hangs on an SRAM clock buffer (clkbuf_sram_N), a copy of the
# leaf buffer nearest to the gate. Those copies clock the SRAMs up to about
# 150 ps before the registers that drive and take their data. Here each
# buffer's input moves to the net of the free part of the tree (reached from
# clk through buffers alone, so never a gated clock) on which the SRAM's
# clock pin, behind buffer and gate, comes closest to the mean arrival of
# the SRAM's own registers. The buffers keep their places and sizes, and the
# SRAM clock pins stay on their gates. Timing is read at SS alone, one
# corner a session.

source [file join [file dirname [info script]] eco_load.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set limit 25.0
# leaf buffers farther than this from the SRAM buffer are not considered (um)
set reach 40.0

eco_read $start slow
eco_extract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [eco_snapshot]

# free part of the tree: nets reached from the clk port through buffers only
set free_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set free_nets [$net getName] 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# registers around each SRAM
proc sram_target {sram_name} {
  set data_inputs [get_pins $sram_name/* -filter "direction == input && name != clk"]
  set outputs [get_pins $sram_name/* -filter "direction == output"]
  set clock_pins {}
  foreach start [get_fanin -to $data_inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      dict set clock_pins [get_full_name $start] 1
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $end is_port]} {
      continue
    }
    set inst [get_cells -of_objects $end]
    if {[get_property $inst ref_name] eq "fakeram_256x64"} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  set sum 0.0
  foreach name [dict keys $clock_pins] {
    set sum [expr {$sum + [eco_arrival [get_pins $name]]}]
  }
  list [expr {$sum / [dict size $clock_pins]}] [dict size $clock_pins]
}

# Each move puts a buffer input on another net; the changed nets are routed
# again and the layout extracted.
proc apply_moves {moves} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  global_route -end_incremental
  detailed_route
  eco_extract
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# SRAM clock buffers and their targets
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_name [$inst getName]
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "ECO clock: no clock gate drives $sram_name"
  }
  set buffer [net_driver [[$gate findITerm CLK] getNet]]
  if {$buffer eq "NULL" || ![string match clkbuf_sram_* [$buffer getName]]} {
    error "ECO clock: no SRAM clock buffer drives [$gate getName]"
  }
  lassign [sram_target $sram_name] target registers
  puts [format "ECO clock: %s at %.1f ps, its %d registers at %.1f ps, on %s from %s" \
    $sram_name [eco_arrival [get_pins $sram_name/clk]] $registers $target [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName]]
  lappend srams [list $sram_name $buffer $target]
}

# Rounds: each SRAM that is off by more than the aim takes the free net on
# which its buffer's input would arrive closest to the target, given the
# buffer's delay as now measured. One ps of arrival weighs as much as 4 um
# of wire to the net's nearest pin. The buffers keep their size: a larger
# one would overlap its neighbours. A net is tried once for each SRAM, and
# each SRAM ends on the net that gave it the smallest offset.
set aim 10.0
set tried {}
set best_net {}
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  foreach item $srams {
    lassign $item sram_name buffer target
    set arrival [eco_arrival [get_pins $sram_name/clk]]
    set offset [expr {$arrival - $target}]
    set current [[$buffer findITerm A] getNet]
    dict set tried $sram_name [$current getName] 1
    if {![dict exists $best_net $sram_name] || abs($offset) < [lindex [dict get $best_net $sram_name] 1]} {
      dict set best_net $sram_name [list $current [expr {abs($offset)}]]
    }
    if {abs($offset) <= $aim} {
      continue
    }
    set input [$buffer findITerm A]
    set delay [expr {$arrival - [eco_arrival [get_pins [$input getName /]]]}]
    lassign [$buffer getLocation] bx by
    set best ""
    set best_cost 0
    foreach name [dict keys $free_nets] {
      set net [$block findNet $name]
      set driver "NULL"
      set distance ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
        if {[$iterm getInst] eq $buffer} {
          continue
        }
        lassign [$iterm getAvgXY] -> x y
        set d [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$driver eq "NULL" || $distance eq "" || $distance > $reach || [dict exists $tried $sram_name $name]} {
        continue
      }
      set net_arrival [eco_arrival [get_pins [$driver getName /]]]
      set cost [expr {abs($net_arrival + $delay - $target) + $distance / 4.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $net_arrival $distance]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "ECO clock: no free clock net within $reach um of [$buffer getName]"
    }
    lassign $best net net_arrival distance
    lappend moves [list $input $net]
    puts [format "ECO clock round %d: %s %+.1f ps off, buffer delay %.1f ps; %s to %s (%.1f ps, %.1f um)" \
      $round $sram_name $offset $delay [$buffer getName] [$net getName] $net_arrival $distance]
  }
  if {[llength $moves] == 0} {
    break
  }
  apply_moves $moves
}

# back to the best net where the last round did worse
set moves {}
foreach item $srams {
  lassign $item sram_name buffer target
  set offset [expr {[eco_arrival [get_pins $sram_name/clk]] - $target}]
  lassign [dict get $best_net $sram_name] net best_offset
  set input [$buffer findITerm A]
  if {abs($offset) > $best_offset + 0.5 && [$input getNet] ne $net} {
    puts [format "ECO clock: %s back to %s, where it was %.1f ps off" $sram_name [$net getName] $best_offset]
    lappend moves [list $input $net]
  }
}
if {[llength $moves]} {
  apply_moves $moves
}

foreach item $srams {
  lassign $item sram_name buffer target
  set arrival [eco_arrival [get_pins $sram_name/clk]]
  puts [format "ECO clock: %s at %.1f ps, %+.1f ps from its registers' mean, %s fed from %s" \
    $sram_name $arrival [expr {$arrival - $target}] [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
}
report_worst_slack -max -digits 2
eco_changes $before "ECO clock"
write_db $out
