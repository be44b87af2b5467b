# Clock wires and SRAM clock gates before the tree is built

# The platform estimates clock wires at about 51 ohm/um, but the tree is
# routed on M4 and M5, and M5 has about 19.
set_wire_rc -clock -layer M5

# Each SRAM's clock pin hangs on its own clock gate. The tree builder would
# give the gates a tree of their own, clocked well ahead of the registers,
# so the gates' clock pins are taken off the clock here and fed from the
# register tree once it exists. The SRAM clock pins stay on the gates.
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set gate "NULL"
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] clk is not driven by a clock gate"
  }
  lappend ::sram_gates [$gate getName]
  [$gate findITerm CLK] disconnect
}
puts "Clock pins of [llength $::sram_gates] SRAM clock gates taken off the clock"
