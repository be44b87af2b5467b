# SRAM clock gates onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# leaf nets of the free clock
# Only buffers and inverters are followed from the clk port, so a net behind
# a clock gate is never chosen for the SRAMs.
set leaf_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isSequential]} {
      if {[lsearch -exact $leaf_nets $net] < 0} {
        lappend leaf_nets $net
      }
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "Free clock leaf nets: [llength $leaf_nets]"

# SRAM clock buffers
# Each SRAM clock gate gets a buffer of its own, a copy of the nearest leaf
# buffer fed from the same net. In release 1.0, SRAMs hung on a leaf itself
# delayed that leaf's registers, among them the clock gate of the result
# record, by up to 70 ps. The copy is placed just west of the gate and
# legalized.
set sram_count 0
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst_name $::sram_gates {
  set pin [[$block findInst $inst_name] findITerm CLK]
  lassign [$pin getAvgXY] -> pin_x pin_y
  set leaf_driver "NULL"
  set best_distance 0
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] -> x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_driver eq "NULL" || $distance < $best_distance} {
        set leaf_driver $driver
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [$leaf_driver getInst]
  set feed_net "NULL"
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed_net [$input getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_count]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_count]
  $sram_net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $feed_net
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $sram_net
    }
  }
  $pin connect $sram_net
  puts "$inst_name clk on [$buffer getName], fed from [$feed_net getName]"
  incr sram_count
}
global_connect
detailed_placement

# port budgets from the built tree
# The constraints are read again so that at_mean_arrival sees the tree and
# hands the port delays a reference pin at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold at both corners
repair_timing_helper
detailed_placement

# spare cells, before routing
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
