# ECO stage 2: spare cells for later metal-only changes
#
# Groups of spare cells stand on a regular grid over the standard-cell area,
# the lanes' and the sorter's regions included, wherever a grid point does not
# fall on an SRAM or its halo. Each group holds the kinds that a metal-only
# fix needs most: two inverters, two buffers, a 2-input NAND and NOR, an
# AND-OR (AO21) and a scan flop. The library has no 2-to-1 multiplexer, so an
# AO22 stands for one, with one of the group's inverters for the select. A
# tie-low cell of the group holds every spare input at 0, the flop's clock,
# scan input and scan enable too; outputs stay free. Every spare and its tie
# net is dont_touch, and all their names begin with "spare_". The spare flops
# are on no scan chain.
#
# The cells of the start database are held in place while the spares are
# legalized. Fill is taken out here and laid again in the last stage.

source [file join [file dirname [info script]] eco_load.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)

eco_read $start slow
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before [eco_snapshot]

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
    error "ECO spares: no master $master_name"
  }
}

# grid over the core, 7 columns and 10 rows; points within 4 um of an SRAM,
# or in the channel between the SRAM columns, which has no rows, are left out
set core [$block getCoreArea]
set columns 7
set rows 10
set keep_out [expr {round(4.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc on_rows {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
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
    if {$clear && [on_rows $x $y]} {
      lappend points [list $x $y]
    }
  }
}
puts "ECO spares: [llength $points] groups"

# fill out, spares in
# The fill cells are listed for the last stage, which lays each one again
# where its sites are still free.
set fill_file [open $out.fill w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $fill_file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
close $fill_file
remove_fillers
set held [eco_hold_cells]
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
check_placement
eco_release_cells $held

# The spares stay as they are through every later step.
foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# tie nets
global_route -start_incremental
global_route -end_incremental
detailed_route
eco_changes $before "ECO spares"
puts "ECO spares: [llength $spares] cells in $group groups"
write_db $out
