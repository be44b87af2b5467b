# Trial top: the macro alone, every signal pin taken to a port on the top's edge

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(TOP_LEF)

set db [ord::get_db]
set master [$db findMaster kecapi_trg]
if {$master eq "NULL"} {
  error "kecapi_trg not found in $::env(TOP_LEF)"
}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip kecapi_top]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die keeps the same margin on every side of the macro, rounded up to
# 0.192 um so that the edges lie on the M4, M5 and M6 grids.
lassign $::env(TOP_ORIGIN) origin_x origin_y
set margin $::env(TOP_MARGIN)
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc round_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
set die_width [round_up [expr {[to_dbu $origin_x] + [$master getWidth] + [to_dbu $margin]}] [to_dbu 0.192]]
set die_height [round_up [expr {[to_dbu $origin_y] + [$master getHeight] + [to_dbu $margin]}] [to_dbu 0.192]]
$block setDieArea [odb::Rect die_rect 0 0 $die_width $die_height]
$block setCoreArea [odb::Rect core_rect 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# macro
set macro [odb::dbInst_create $block $master u_kecapi_trg]
$macro setLocation [to_dbu $origin_x] [to_dbu $origin_y]
$macro setPlacementStatus FIRM
puts [format "top: die %.3f x %.3f um, macro at (%.3f, %.3f) um" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] $origin_x $origin_y]

# nets and ports
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType [$mterm getIoType]
  [$macro findITerm $name] connect $net
}

# Each port takes the layer and size of its macro pin, on the same edge, on
# the track of that layer nearest to the pin's centre. With the macro on a
# legal origin that track runs through the pin.
proc nearest_track {layer axis position} {
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  return [expr {$first + round(double($position - $first) / $step) * $step}]
}

set port_count 0
set off_track 0
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set shapes [[lindex [$mterm getMPins] 0] getGeometry]
  if {[llength [$mterm getMPins]] != 1 || [llength $shapes] != 1} {
    error "pin [$mterm getName] is not a single rectangle"
  }
  set shape [lindex $shapes 0]
  set layer [$shape getTechLayer]
  set box [$iterm getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {[$box xMin] == [$macro_box xMin]} {
    set track [nearest_track $layer y $centre_y]
    set location [list [expr {[$box dx] / 2}] $track]
    set miss [expr {$track - $centre_y}]
  } elseif {[$box xMax] == [$macro_box xMax]} {
    set track [nearest_track $layer y $centre_y]
    set location [list [expr {$die_width - [$box dx] / 2}] $track]
    set miss [expr {$track - $centre_y}]
  } elseif {[$box yMin] == [$macro_box yMin]} {
    set track [nearest_track $layer x $centre_x]
    set location [list $track [expr {[$box dy] / 2}]]
    set miss [expr {$track - $centre_x}]
  } else {
    error "pin [$mterm getName] lies on no west, east or south edge"
  }
  if {$miss != 0} {
    incr off_track
  }
  set pin [odb::dbBPin_create [$block findBTerm [$mterm getName]]]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set size_x [$box dx]
  set size_y [$box dy]
  odb::dbBox_create $pin $layer [expr {$x - $size_x / 2}] [expr {$y - $size_y / 2}] \
    [expr {$x + $size_x / 2}] [expr {$y + $size_y / 2}]
  $pin setPlacementStatus FIRM
  incr port_count
}
puts "top: $port_count ports placed, $off_track macro pins off their layer's tracks"
