# Clock wires and SRAM clock pins before the tree is built

# The platform estimates clock wires at about 51 ohm/um, but the tree is
# routed on M4 and M5, and M5 has about 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the registers. Their clock pins are taken off the clock here
# and fed from the register tree once it exists.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "Clock pins of [llength $::sram_clock_pins] SRAMs taken off the clock"
