# Spare cells for later metal-only changes, placed before routing
#
# Groups of spare cells stand on a grid of 8 columns and 10 rows over the
# core, wherever a point has rows and lies clear of the SRAM band's halo.
# Eight columns put one column into the 18 um strip west of the SRAM band.
# Each group holds two inverters, two buffers, a 2-input NAND and NOR, an
# AO21, an AO22 (the library has no 2-to-1 multiplexer) and a scan flop,
# with a tie-low cell that holds every spare input at 0, the flop's clock,
# scan input and scan enable too. Outputs stay free, the flops are on no
# scan chain, and every spare and its tie net is dont_touch.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set kinds {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R
  buf1 BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind master_name} $kinds {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}

# grid points
set core [$block getCoreArea]
set columns 8
set rows 10
set keep_out [expr {round(4.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
    set clear 1
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
        set clear 0
      }
    }
    set on_rows 0
    foreach box $row_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set on_rows 1
      }
    }
    if {$clear && $on_rows} {
      lappend points [list $x $y]
    }
  }
}

# groups
set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tielo]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend spares $tie
  set step 0
  foreach {kind master_name} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
    $inst setLocation [expr {$x + $step * round(0.5 * $dbu)}] $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isClocked]} {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
    incr step
  }
  incr group
}
global_connect
detailed_placement

foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "Spare cells: [llength $spares] in $group groups"
