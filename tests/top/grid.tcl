# Supply grid of the trial top, joined to the macro's M9 straps

source flow/supply_rc.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro straps
# The M9 shapes of each supply pin, in top coordinates, sorted by x. The LEF
# gives every strap as one full-height rectangle and two 0.04 um end stubs.
proc macro_straps {net_name} {
  set straps {}
  foreach geometry [[$::macro findITerm $net_name] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M9"} {
      continue
    }
    if {[$rect dy] < [[$::macro getBBox] getDY]} {
      continue
    }
    lappend straps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return [lsort -integer -index 0 $straps]
}
set vss_straps [macro_straps VSS]
set vdd_straps [macro_straps VDD]
# A macro whose width is not a whole number of strap pitches has one strap
# more of one net (release 2.0's has 11 and 11, the compact derivative's 11
# VSS and 10 VDD); every strap of both nets is checked below.
if {[llength $vss_straps] < 2 || [llength $vdd_straps] < 2
    || abs([llength $vss_straps] - [llength $vdd_straps]) > 1} {
  error "macro M9 straps: [llength $vss_straps] VSS, [llength $vdd_straps] VDD"
}
lassign [lindex $vss_straps 0] vss_left - vss_right
lassign [lindex $vdd_straps 0] vdd_left
set strap_width [expr {$vss_right - $vss_left}]
set strap_pitch [expr {[lindex $vss_straps 1 0] - $vss_left}]
set strap_spacing [expr {$vdd_left - $vss_right}]
puts [format "macro: %d VSS and %d VDD M9 straps, %.3f um wide, pitch %.3f um, first VSS at x = %.3f um" \
  [llength $vss_straps] [llength $vdd_straps] [expr {double($strap_width) / $dbu}] [expr {double($strap_pitch) / $dbu}] \
  [expr {double($vss_left) / $dbu}]]

# top grid
# pdngen places a strap's centre at the offset. TOP_STRAP_SHIFT moves every
# M9 strap off the macro's straps, as a bad input for the test.
set strap_offset [expr {double($vss_left + $strap_width / 2) / $dbu + $::env(TOP_STRAP_SHIFT)}]
set strap_offset [expr {fmod($strap_offset, double($strap_pitch) / $dbu)}]
set width [expr {double($strap_width) / $dbu}]
set pitch [expr {double($strap_pitch) / $dbu}]
set spacing [expr {double($strap_spacing) / $dbu}]

# macro grid
# pdngen cuts the top grid's M9 straps 2 um short of the macro's M9 pins, so
# the straps over the macro belong to a grid of the macro's own. They keep the
# top's pattern, run across the macro on its pins and end on an M8 ring round
# it. The ring has VDD inside and sits as far out as the top's last VDD strap
# west of the macro, so its west sides lie under the top's last two straps
# there and meet them over their whole length. TOP_JOIN=0 leaves this grid out.
set macro_x [expr {double([[$macro getBBox] xMin]) / $dbu}]
set macro_offset [expr {fmod($strap_offset - $macro_x, $pitch)}]
if {$macro_offset < 0} {
  set macro_offset [expr {$macro_offset + $pitch}]
}
set ring_offset [expr {$pitch - double($vdd_left) / $dbu + $macro_x - $width}]
puts [format "grid: macro straps at offset %.3f um, ring %.3f um off the macro" $macro_offset $ring_offset]

# pdngen builds the grids in the order they are defined. The macro grid
# comes first, so that its straps reach the ring and the top grid's straps
# are cut at them instead.
if {$::env(TOP_JOIN)} {
  define_pdn_grid -macro -name macro_grid -instances u_kecapi_trg -grid_over_boundary \
    -voltage_domains CORE -starts_with GROUND
  add_pdn_ring -grid macro_grid -layers M8 -widths $width -spacings $spacing \
    -core_offsets $ring_offset -starts_with POWER
  add_pdn_stripe -grid macro_grid -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset $macro_offset -extend_to_core_ring
  add_pdn_connect -grid macro_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# M8 straps tie the M9 straps together in the margins, and pdngen stops them
# at the macro's M8 obstruction. The V8 arrays get the cut pitch that the
# kit's rules need.
define_pdn_grid -name top_grid -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid top_grid -layer M8 -width 0.8 -spacing 1.9 -pitch [expr {$pitch / 2}] -offset 1.0
add_pdn_stripe -grid top_grid -layer M9 -width $width -spacing $spacing -pitch $pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# strap check
set m9 [[$db getTech] findLayer M9]
# Every macro strap must lie under a top strap of its net that is at least
# as wide and overlaps it.
foreach net_name {VDD VSS} {
  set top_straps {}
  foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend top_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set met 0
  set macro_straps [expr {$net_name eq "VDD" ? $vdd_straps : $vss_straps}]
  foreach strap $macro_straps {
    lassign $strap left bottom right top
    foreach top_strap $top_straps {
      lassign $top_strap top_left top_bottom top_right top_top
      if {$top_left <= $left && $top_right >= $right && $top_bottom < $top && $top_top > $bottom} {
        incr met
        break
      }
    }
  }
  puts "grid: $met of [llength $macro_straps] $net_name straps of the macro met by top straps"
  if {$met != [llength $macro_straps]} {
    fail "grid: $net_name straps met $met of [llength $macro_straps]"
  }
}

# connectivity
# check_power_grid stops with an error when a part of the net is cut off.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $::env(TOP_DIR)/grid_$net_name.rpt} result]} {
    fail "grid: check_power_grid -net $net_name: $result"
  } elseif {$result != 1} {
    fail "grid: check_power_grid -net $net_name returned $result"
  } else {
    puts "grid: check_power_grid -net $net_name passed"
  }
}
