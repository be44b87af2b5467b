# SRAM band in the south-east corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 6} {
  utl::error FLW 911 "expected 6 fakeram_256x64 instances, found [llength $srams]"
}
set srams [lsort -dictionary -index 0 $srams]

# Two columns of three, both R0 so that the pins on the west edge face the
# logic. The eastern column and the bottom row are flush with the core edges,
# because rows shorter than 14 um beside a macro would get no tap cells.
set master [[lindex $srams 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]

# The SRAM pins must sit on the M4 and M5 tracks, or the router finds no
# access to them. Each column therefore moves by less than one track pitch
# from its ideal place: up from the south edge, west from the east edge and
# west of a 5 um channel.
set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tech [ord::get_db_tech]
set vertical_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set horizontal_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]

proc track_at_or_below {tracks limit} {
  set found ""
  foreach track $tracks {
    if {$track <= $limit} {
      set found $track
    }
  }
  return $found
}

proc track_at_or_above {tracks limit} {
  foreach track $tracks {
    if {$track >= $limit} {
      return $track
    }
  }
  return ""
}

set east_x [expr {[track_at_or_below $vertical_tracks [expr {[$core xMax] - $width + $pin_x}]] - $pin_x}]
set west_x [expr {[track_at_or_below $vertical_tracks [expr {$east_x - $channel - $width + $pin_x}]] - $pin_x}]
set bottom_y [expr {[track_at_or_above $horizontal_tracks [expr {[$core yMin] + $pin_y}]] - $pin_y}]

# The SRAMs' M4 supply bars reach their top and bottom edges, so stacked
# macros that abut put VDD against VSS and break the M4 spacing rule. They
# stand one pin pitch (six M4 tracks) apart instead.
set stack_pitch [expr {$height + 288}]

set word 0
foreach entry $srams {
  set inst [lindex $entry 1]
  set column_x [expr {$word < 3 ? $west_x : $east_x}]
  set row_y [expr {$bottom_y + ($word % 3) * $stack_pitch}]
  $inst setOrient R0
  $inst setLocation $column_x $row_y
  $inst setPlacementStatus FIRM
  puts [format "SRAM word %d: %s at (%.3f, %.3f) R0" $word [lindex $entry 0] \
    [expr {$column_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr word
}

# Keep cells out of the channel between the columns, which carries the
# eastern column's pins up to M5 and M6.
odb::dbBlockage_create $block [expr {$west_x + $width}] [$core yMin] \
  $east_x [expr {$bottom_y + 2 * $stack_pitch + $height}]
