# Netlist, parasitics and LEF abstract of the routed block

set design kecapi_trg
set out $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# netlist
# Fill, decap and tap cells have supply pins only and are left out, as in the
# flow's own final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v

# parasitics
# The platform's rules hold one RC model, so this one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $out/$design.spef

# LEF abstract
# M9 holds nothing but the VDD and VSS straps, which are also the block's
# supply pins. Their special wires and the M8-M9 vias are taken out of this
# session before the abstract is written, so that M9 stays open apart from
# the pins instead of being obstructed over the whole block.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer M9]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq $top_layer} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "views: $removed supply shapes on M9 left out of the abstract"

# Every layer in use is closed over the whole block. The router of the top
# still reaches the pins on the edge, while holes cut around them in the
# bloated shapes of a detailed abstract left it no access point (DRT-0073).
write_abstract_lef -bloat_occupied_layers $out/$design.lef
