# Scan chain stitching by location

# Chains 0 to 14 take the clk flops and chain 15 the pclk flops, so no chain
# mixes clocks. Within a clock, flops that share a clock net (one clock gate,
# or the free clock) stay together, because the branches of the clock tree
# differ by up to a few hundred ps and every step from one branch to another
# costs hold buffers in shift. The groups follow each other west to east, and
# the list is cut into chains of equal length. The scan flops only have QN, so
# every chain inverts at each stage.

set block [ord::get_db_block]

# A first placement to stitch by. The flow places again from scratch afterwards.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Follow a clock pin back through buffers, inverters and clock gates to a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop, if any, that drives a pin through buffers and inverters
proc driving_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

# Scan flops by clock and clock net
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ne "clk" && $clock ne "pclk"} {
    utl::error FLW 941 "scan flop [$inst getName] has no clock from clk or pclk"
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  set location [$inst getLocation]
  dict lappend groups [list $clock $clock_net] [list $inst [lindex $location 0] [lindex $location 1]]
}

# First stages of synchronizers: flops whose data comes straight from a flop
# of the other clock
proc is_first_stage {inst clock} {
  set flop [driving_flop [$inst findITerm D]]
  if {$flop eq "NULL"} {
    return 0
  }
  return [expr {[clock_source [$flop findITerm CLK]] ne $clock}]
}

# Serpentine order: columns of the given width from west to east, north and
# south in turn. Members are {item x y} lists.
proc serpentine {members column_width} {
  set x_min [lindex [lsort -integer -index 1 $members] 0 1]
  set keyed {}
  foreach member $members {
    lassign $member item x y
    set column [expr {($x - $x_min) / $column_width}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $member]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Groups in serpentine order of their centres, and flops within a group
proc clock_order {groups clock} {
  set centres {}
  dict for {key members} $groups {
    if {[lindex $key 0] ne $clock} {
      continue
    }
    set x_sum 0
    set y_sum 0
    foreach member $members {
      incr x_sum [lindex $member 1]
      incr y_sum [lindex $member 2]
    }
    set count [llength $members]
    lappend centres [list $key [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ordered {}
  foreach centre [serpentine $centres [expr {20 * $dbu}]] {
    set members [dict get $groups [lindex $centre 0]]
    foreach member [serpentine $members [expr {4 * $dbu}]] {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

set chains {}
set clk_flops [clock_order $groups clk]
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {($chain * $clk_count) / 15}]
  set last [expr {(($chain + 1) * $clk_count) / 15 - 1}]
  lappend chains [list clk [lrange $clk_flops $first $last]]
}
lappend chains [list pclk [clock_order $groups pclk]]

# A chain must not end on a synchronizer's first stage: the nearest plain
# flop before the tail is moved to the end instead.
set ordered {}
foreach entry $chains {
  lassign $entry clock insts
  set index [expr {[llength $insts] - 1}]
  while {$index > 0 && [is_first_stage [lindex $insts $index] $clock]} {
    incr index -1
  }
  if {$index < [llength $insts] - 1} {
    set plain [lindex $insts $index]
    set insts [lreplace $insts $index $index]
    lappend insts $plain
  }
  lappend ordered [list $clock $insts]
}

# Make sure that a flop output has a net to hang the next scan input on
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $ordered {
  lassign $entry clock insts

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output replaces the constant that the netlist drives
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set loads [$old_net getITerms]
    if {[llength $loads] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex $loads 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $previous

  set crossings 0
  set previous_clock ""
  foreach inst $insts {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock_net ne $previous_clock} {
      incr crossings
    }
    set previous_clock $clock_net
  }

  puts $report "chain $chain clock $clock length [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan chain %2d on %-4s: %4d flops, %3d changes of clock net, last %s" \
    $chain $clock [llength $insts] $crossings [[lindex $insts end] getName]]
  incr chain
}
close $report
