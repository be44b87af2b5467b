# Scripted register slices for the sorter and the pair-mass lanes

# The sorter's five stage registers become bit-ordered columns (row = bit x 16
# + position) so that a compare-exchange moves a key at most eight rows. Each
# lane's operand and product registers become columns in the lane's own band,
# with bit b of every register at the same height. The map is built from the
# netlist, because synthesis removes key bits that are constant, and empty rows
# are left in place. The registers are fixed (FIRM) but not dont_touch, because
# the clock tree and the repairs must still reconnect their pins.

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set core_width [expr {[$::core dx] / double($::dbu)}]
set core_height [expr {[$::core dy] / double($::dbu)}]

# Settings of the lanes, from the flow configuration. Without them the
# script gives release 2.0's geometry: the lanes start 31 um east of the
# first sorter column, stages stand 3.0 um apart, and the row step follows
# from the band's height.
proc slice_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set lane_start [slice_setting SLICE_LANE_START 31.0]
set lane_column_gap [slice_setting SLICE_STAGE_GAP 3.0]
set lane_row_step [slice_setting SLICE_ROW_STEP ""]

# Geometry, in um from the core origin. The jet capture fills the space
# between the jet pins and the first sorter column, and the lanes fill the
# space between the last sorter column and the SRAM band.
set sorter_x [expr {0.17 * $core_width}]
set sorter_column_pitch 5.4
set sorter_middle_y [expr {0.36 * $core_height}]
set lane_x [expr {$sorter_x + $lane_start}]
set lane_bottom_y 3.0
set lane_top_y [expr {0.83 * $core_height}]
set lane_fill 0.8

# m2_q holds bits 37:14 of the product, so each of its bits goes beside the
# product bit that it comes from.
set m2_shift 14

# Lane registers in pipeline order with their stage
set lane_columns {
  operand_pt_a_q 1 operand_pt_b_q 1 ptprod_sum_q 2 ptprod_carry_q 2
  ptprod_q 3 product_sum_q 4 product_carry_q 4 m2_q 5
}

# Rows and what already occupies them
set ::row_height 0
set ::site_width 0
set ::rows_by_y [dict create]
foreach row [$::block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set ::row_height [$site getHeight]
  set ::site_width [$site getWidth]
  dict lappend ::rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::occupied [dict create]
proc mark_occupied {x0 y0 x1 y1} {
  for {set y [expr {$y0 - ($y0 % $::row_height)}]} {$y < $y1} {incr y $::row_height} {
    dict lappend ::occupied $y [list $x0 $x1]
  }
}
foreach inst [$::block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    mark_occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# A column fits at x when every row that it uses exists there and is free
proc column_fits {x width row_ys} {
  foreach y $row_ys {
    if {![dict exists $::rows_by_y $y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::rows_by_y $y] {
      if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::occupied $y]} {
      foreach interval [dict get $::occupied $y] {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Place one column of registers. Members are {row instance} pairs, with rows
# counted from the column's bottom row. The column moves by whole sites, up to
# 4 um either way, to clear tap cells.
proc place_column {members x_um bottom_y} {
  if {[llength $members] == 0} {
    return $x_um
  }
  set width 0
  set row_ys {}
  foreach member $members {
    set inst [lindex $member 1]
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
    lappend row_ys [expr {$bottom_y + [lindex $member 0] * $::row_height}]
  }
  set x_wanted [expr {[$::core xMin] + round(($x_um * $::dbu) / $::site_width) * $::site_width}]
  set x_found {}
  for {set step 0} {$step * $::site_width <= 4 * $::dbu} {incr step} {
    foreach x [list [expr {$x_wanted + $step * $::site_width}] [expr {$x_wanted - $step * $::site_width}]] {
      if {$x_found eq "" && [column_fits $x $width $row_ys]} {
        set x_found $x
      }
    }
  }
  if {$x_found eq ""} {
    utl::error FLW 931 "no free column near x = $x_um um for [llength $members] registers"
  }
  foreach member $members y $row_ys {
    set inst [lindex $member 1]
    set orient [lindex [lindex [dict get $::rows_by_y $y] 0] 2]
    $inst setOrient $orient
    $inst setLocation $x_found $y
    $inst setPlacementStatus FIRM
    mark_occupied $x_found $y [expr {$x_found + $width}] [expr {$y + $::row_height}]
    lappend ::placed_sites [list [$inst getName] [expr {$x_found / double($::dbu)}] [expr {$y / double($::dbu)}] $orient]
  }
  return [expr {($x_found + $width - [$::core xMin]) / double($::dbu)}]
}

proc row_at {y_um} {
  return [expr {[$::core yMin] + int(round($y_um * $::dbu / $::row_height)) * $::row_height}]
}

# Registers by name
set sorter_groups [dict create]
set lane_groups [dict create]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {stage([1-5])_key_q\[([0-9]+)\]\[([0-9]+)\]} $name -> stage position bit]} {
    dict lappend sorter_groups $stage [list [expr {$bit * 16 + $position}] $inst]
  } elseif {[regexp {^(.*)\.([a-z0-9_]+)\[([0-9]+)\]} $name -> lane register bit]
      && [dict exists $lane_columns $register]} {
    dict lappend lane_groups [list $lane $register] [list $bit $inst]
  }
}

set ::placed_sites {}

# Sorter columns
set sorter_rows [expr {18 * 16}]
set sorter_bottom [row_at [expr {$sorter_middle_y - $sorter_rows * $::row_height / (2.0 * $::dbu)}]]
for {set stage 1} {$stage <= 5} {incr stage} {
  set members {}
  if {[dict exists $sorter_groups $stage]} {
    set members [dict get $sorter_groups $stage]
  }
  set x [expr {$sorter_x + ($stage - 1) * $sorter_column_pitch}]
  place_column $members $x $sorter_bottom
  puts "Slice stage${stage}_key_q: [llength $members] of $sorter_rows registers"
}

# Lane bands, lane 0 in the south
set lanes {}
foreach key [dict keys $lane_groups] {
  lappend lanes [lindex $key 0]
}
set lanes [lsort -unique -dictionary $lanes]
set lane_count [llength $lanes]
if {$lane_count > 0} {
  set band_height [expr {($lane_top_y - $lane_bottom_y) / $lane_count}]
}
set lane_index 0
foreach lane $lanes {
  set bits 0
  foreach register [dict keys $lane_columns] {
    if {![dict exists $lane_groups [list $lane $register]]} {
      continue
    }
    foreach member [dict get $lane_groups [list $lane $register]] {
      set bit [lindex $member 0]
      if {$register eq "m2_q"} {
        incr bit $m2_shift
      }
      set bits [expr {max($bits, $bit + 1)}]
    }
  }
  set band_rows [expr {int($band_height * $lane_fill * $::dbu / $::row_height)}]
  if {$lane_row_step ne ""} {
    set row_step $lane_row_step
  } else {
    set row_step [expr {max(1, $band_rows / $bits)}]
  }
  set band_bottom [row_at [expr {$lane_bottom_y + $lane_index * $band_height + $band_height * (1.0 - $lane_fill) / 2.0}]]

  set x $lane_x
  set previous_stage ""
  foreach {register stage} $lane_columns {
    if {![dict exists $lane_groups [list $lane $register]]} {
      puts "Slice $lane.$register: not in the netlist"
      continue
    }
    if {$previous_stage ne "" && $stage != $previous_stage} {
      set x [expr {$x + $lane_column_gap}]
    }
    set members {}
    foreach member [dict get $lane_groups [list $lane $register]] {
      set bit [lindex $member 0]
      if {$register eq "m2_q"} {
        incr bit $m2_shift
      }
      lappend members [list [expr {$bit * $row_step}] [lindex $member 1]]
    }
    set x [place_column $members $x $band_bottom]
    set previous_stage $stage
    puts "Slice $lane.$register: [llength $members] registers"
  }
  incr lane_index
}

# Site list for the checks after placement and routing
set sites_file [open $::env(RESULTS_DIR)/slices.txt w]
foreach site $::placed_sites {
  puts $sites_file [format "%s %.3f %.3f %s" {*}$site]
}
close $sites_file
puts [format "Slices: lane start %.2f um, stage gap %.2f um, row step %s" $lane_start $lane_column_gap \
  [expr {$lane_row_step eq "" ? "from the band" : $lane_row_step}]]
puts "Slices: [llength $::placed_sites] registers placed by script, listed in $::env(RESULTS_DIR)/slices.txt"
