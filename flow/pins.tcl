# Block pins: streams west, result east, readout, APB, clocks and test south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

proc bus_names {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread a group of pins evenly over the tracks of one layer between two
# coordinates along an edge. Pins are listed in order of increasing x on the
# south edge and of decreasing y on the west and east edges.
proc place_pin_group {names edge layer_name low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set die [$block getDieArea]

  if {$edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set candidates {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend candidates $position
    }
  }
  if {$edge ne "south"} {
    set candidates [lreverse $candidates]
  }

  set count [llength $names]
  set available [llength $candidates]
  if {$count > $available} {
    utl::error FLW 901 "$count pins do not fit on $available $layer_name tracks of the $edge edge"
  }
  set step [expr {double($available) / $count}]

  set index 0
  foreach name $names {
    set position [lindex $candidates [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      south {
        set location [list $position [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $position]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West edge
set jet_top [expr {$core_y0 + $core_height / 3.0}]
set track_pins [concat [bus_names trk_data 255 0] trk_sof trk_valid vtx_valid [bus_names vtx_z0 11 0]]
set jet_pins [concat jet_sof jet_valid [bus_names jet_data 143 0]]
place_pin_group $track_pins west M4 [expr {$jet_top + 1.0}] [expr {$core_y1 - 0.5}]
place_pin_group $jet_pins west M4 [expr {$core_y0 + 0.5}] [expr {$jet_top - 1.0}]

# SRAM band, placed before the pins
set band_top $core_y0
set band_west $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
    set band_west [expr {min($band_west, [$box xMin] / double($dbu))}]
  }
}

# East edge
# The SRAM band blocks M1 to M4 along the lower east edge, so result pins
# beside it are on M6 and only those above it on M4.
set result_pins [concat res_valid [bus_names res_data 383 0]]
set upper_count [expr {int(round([llength $result_pins] * ($core_y1 - $band_top) / $core_height))}]
place_pin_group [lrange $result_pins 0 [expr {$upper_count - 1}]] east M4 [expr {$band_top + $::env(MACRO_ROWS_HALO_Y) + 0.5}] [expr {$core_y1 - 0.5}]
place_pin_group [lrange $result_pins $upper_count end] east M6 [expr {$core_y0 + 0.5}] [expr {$band_top - 0.5}]

# South edge, west of the SRAM band
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set apb_east [expr {$core_x0 + 0.30 * ($core_x1 - $core_x0)}]

set apb_pins [concat presetn pclk apb_psel apb_penable apb_pwrite [bus_names apb_paddr 11 0] \
  [bus_names apb_pwdata 31 0] [bus_names apb_prdata 31 0] apb_pready apb_pslverr]
place_pin_group $apb_pins south M5 [expr {$core_x0 + 0.5}] $apb_east

set test_pins {scan_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_pins rst_n
place_pin_group $test_pins south M5 [expr {$apb_east + 1.0}] [expr {$core_middle - 1.0}]

place_pin_group clk south M5 [expr {$core_middle - 0.1}] [expr {$core_middle + 0.1}]

set readout_pins [concat rdo_req_valid rdo_req_ready [bus_names rdo_req_bx 11 0] \
  rdo_rsp_valid rdo_rsp_ready rdo_rsp_last [bus_names rdo_rsp_data 63 0]]
place_pin_group $readout_pins south M5 [expr {$core_middle + 1.0}] [expr {$band_west - $::env(MACRO_ROWS_HALO_X) - 0.5}]
