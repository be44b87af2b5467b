# Floorplan, pin, SRAM, scan and slice targets on a placed or routed DEF

# Inputs, from the environment; the Makefile gives the selected layout's
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}
set def_file [setting CHECK_DEF ""]
set netlist_file [setting CHECK_NETLIST ""]
set slices_file [setting CHECK_SLICES [file join [file dirname $def_file] slices.txt]]
# The flow configuration files in the order that make reads them: a later
# file's setting overrides an earlier one's.
set config_files [setting CHECK_CONFIG ""]

# Targets: the starting utilization of the selected outline
set target_utilization [setting CHECK_UTILIZATION ""]
set utilization_tolerance 2.0
set target_aspect 1.3
set aspect_tolerance 0.01
set sram_channel 5.0
# A flush SRAM may stand off the core edge by less than one site, which puts
# its pins on the routing tracks.
set flush_gap 0.054
set stack_gap 0.5
set slice_tolerance 1.0
set clk_chains 15
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

source [file join [file dirname [info script]] check_count.tcl]

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Flow settings
set settings [dict create]
foreach config_file $config_files {
  set config [open $config_file]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  check "setting $name" [expr {$value eq $wanted}] "$value (wanted $wanted)"
}

# Outline
set aspect [expr {$core_height / $core_width}]
check "core aspect" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, height / width %.3f" $core_width $core_height $aspect]
if {[dict exists $settings CORE_AREA]} {
  set wanted [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
  set actual [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  check "core outline" [expr {$wanted eq $actual}] "DEF [lmap value $actual {expr {$value / $dbu}}], settings [dict get $settings CORE_AREA]"
}

# SRAMs
set srams {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
}
check "SRAM count" [expr {[llength $srams] == 6}] "[llength $srams] macros"
set columns [dict create]
set rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  check "SRAM [$inst getName] orientation" [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
  check "SRAM [$inst getName] fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  dict lappend columns [$box xMin] $inst
  dict lappend rows [$box yMin] $inst
}
set column_xs [lsort -integer [dict keys $columns]]
set row_ys [lsort -integer [dict keys $rows]]
check "SRAM columns" [expr {[llength $column_xs] == 2 && [llength $row_ys] == 3}] \
  "[llength $column_xs] columns, [llength $row_ys] rows"
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set east_x [lindex $column_xs end]
set west_x [lindex $column_xs 0]
check "SRAM east column flush" [expr {[$core xMax] - $east_x - $sram_width < $flush_gap * $dbu}] \
  [format "east edge %.3f, core %.3f" [expr {($east_x + $sram_width) / $dbu}] [expr {[$core xMax] / $dbu}]]
check "SRAM bottom row flush" [expr {[lindex $row_ys 0] - [$core yMin] < $flush_gap * $dbu}] \
  [format "bottom %.3f, core %.3f" [expr {[lindex $row_ys 0] / $dbu}] [expr {[$core yMin] / $dbu}]]
set gaps {}
for {set row 1} {$row < [llength $row_ys]} {incr row} {
  lappend gaps [expr {([lindex $row_ys $row] - [lindex $row_ys [expr {$row - 1}]] - $sram_height) / $dbu}]
}
set stacked [expr {[llength $gaps] > 0}]
foreach gap $gaps {
  if {$gap < 0 || $gap > $stack_gap} {
    set stacked 0
  }
}
check "SRAM rows stacked" $stacked "gaps of [join $gaps {, }] um between rows"
set channel [expr {($east_x - $west_x - $sram_width) / $dbu}]
check "SRAM channel" [expr {abs($channel - $sram_channel) < 0.1}] [format "%.3f um" $channel]
set band_west [expr {$west_x / $dbu}]
set band_top [expr {([lindex $row_ys end] + $sram_height) / $dbu}]

# Keep-outs: no standard cell in the halo around the SRAM band or in its channel
set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0}]
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0}]
set keepout_x0 [expr {round(($band_west - $halo_x) * $dbu)}]
set keepout_y1 [expr {round(($band_top + $halo_y) * $dbu)}]
set intruders 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1} {
      incr intruders
    }
  }
}
check "SRAM keep-out" [expr {$intruders == 0}] \
  [format "%d cells within %.2f um (x) and %.2f um (y) of the band" $intruders $halo_x $halo_y]

# Utilization
if {[file exists $netlist_file]} {
  set netlist [open $netlist_file]
  set start_area 0.0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
      }
    }
  }
  close $netlist
  set start_utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
  check "starting utilization" [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (%.0f um2 of cells in the netlist, %.0f um2 of SRAM, core %.0f um2)" \
      $start_utilization $start_area $macro_area $core_area]
} else {
  check "starting utilization" 0 "no netlist at $netlist_file"
}
puts [format "INFO utilization of the layout: %.1f%% (%.0f um2 of cells, %.0f um2 of taps, %.0f um2 of SRAM)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area]

# Pins: side, interval along the side, and layer
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set box [lindex $boxes 0]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list $side $x $y [[$box getTechLayer] getName]]
}

set core_y0 [expr {[$core yMin] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set jet_top [expr {$core_y0 + $core_height / 3.0}]
set core_middle [expr {$core_x0 + $core_width / 2.0}]
set misplaced {}
set wrong_layer {}
set high_signal_pins {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place side x y layer
  if {$layer ni $signal_layers} {
    lappend high_signal_pins "$name on $layer"
  }
  switch -glob $name {
    trk_* - vtx_* {
      set ok [expr {$side eq "west" && $y >= $jet_top}]
      set layer_ok [expr {$layer eq "M4"}]
    }
    jet_* {
      set ok [expr {$side eq "west" && $y < $jet_top}]
      set layer_ok [expr {$layer eq "M4"}]
    }
    res_* {
      set ok [expr {$side eq "east"}]
      set layer_ok [expr {$y < $band_top ? $layer eq "M6" : $y > $band_top + $halo_y && $layer eq "M4"}]
    }
    clk {
      set ok [expr {$side eq "south" && abs($x - $core_middle) < 1.0}]
      set layer_ok 1
    }
    default {
      set ok [expr {$side eq "south" && $x < $band_west}]
      set layer_ok 1
    }
  }
  if {!$ok} {
    lappend misplaced [format "%s on the %s edge at (%.2f, %.2f)" $name $side $x $y]
  }
  if {!$layer_ok} {
    lappend wrong_layer [format "%s on %s at (%.2f, %.2f)" $name $layer $x $y]
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
check "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on the wrong layer [lrange $wrong_layer 0 4]"
check "signal pins M1 to M7" [expr {[llength $high_signal_pins] == 0}] "[llength $high_signal_pins] above M7 [lrange $high_signal_pins 0 4]"

# Signal wiring stays on M1 to M7, and the block supply pins are on M9. The
# routed layers are read from the DEF text, which is far quicker than walking
# every wire in the database.
set high_nets 0
set net_name ""
set net_counted 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
    set net_counted 0
  }
  if {!$net_counted && [regexp {(?:ROUTED|NEW)\s+(M[0-9]+)} $line -> layer] && $layer ni $signal_layers} {
    incr high_nets
    set net_counted 1
  }
}
close $def
check "signal wires M1 to M7" [expr {$high_nets == 0}] "$high_nets nets with wires above M7"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
check "supply pins on M9" [expr {$supply_layers eq "M9"}] "[llength $supply_pins] pins on $supply_layers"

# Scan: trace each chain from its scan input to its scan output
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      return {}
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master_name] && [[$source getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc driver_of {iterm} {
  return [source_of [$iterm getNet]]
}

proc clock_of {inst} {
  set source [driver_of [$inst findITerm CLK]]
  if {[lindex $source 0] eq "port"} {
    return [lindex $source 1]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
set previous_of [dict create]
set next_of [dict create]
set first_of [dict create]
set enable_misses 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    lappend plain_flops $inst
    continue
  }
  lappend scan_flops $inst
  set source [driver_of [$inst findITerm SI]]
  if {[lindex $source 0] eq "port"} {
    dict set first_of [lindex $source 1] $inst
  } elseif {[lindex $source 0] eq "inst"} {
    dict set previous_of $inst [lindex $source 1]
    dict set next_of [lindex $source 1] $inst
  }
  set enable [driver_of [$inst findITerm SE]]
  if {$enable ne [list port scan_en]} {
    incr enable_misses
  }
}
check "scan enable" [expr {$enable_misses == 0}] "$enable_misses of [llength $scan_flops] scan flops not on scan_en"

# Buffers and depth of the scan enable tree
proc tree_of {net depth} {
  set buffers 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [tree_of [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_buffers below_depth
      incr buffers [expr {$below_buffers + 1}]
      set deepest [expr {max($deepest, $below_depth)}]
    }
  }
  return [list $buffers $deepest]
}
lassign [tree_of [[$block findBTerm scan_en] getNet] 0] tree_buffers tree_depth
puts "INFO scan_en tree: $tree_buffers buffers and inverters, $tree_depth levels"
check "plain flops" [expr {[llength $plain_flops] <= 4}] \
  "[llength $plain_flops] flops without scan [lmap inst [lrange $plain_flops 0 5] {$inst getName}]"

set chained 0
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted_clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
  if {![dict exists $first_of "scan_in\[$chain\]"]} {
    lappend chain_faults "chain $chain has no first flop"
    continue
  }
  set inst [dict get $first_of "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  while {true} {
    incr length
    lappend clocks [clock_of $inst]
    if {![dict exists $next_of $inst]} {
      break
    }
    set inst [dict get $next_of $inst]
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  if {$clocks ne $wanted_clock} {
    lappend chain_faults "chain $chain runs on $clocks"
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tail_source [source_of [$output getNet]]
  if {$tail_source ne [list inst $inst]} {
    lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
  }
  set data_source [driver_of [$inst findITerm D]]
  if {[lindex $data_source 0] eq "inst" && [[[lindex $data_source 1] getMaster] isSequential]
      && [clock_of [lindex $data_source 1]] ne $wanted_clock} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  puts "INFO chain $chain: $length flops on $clocks"
}
check "scan chains" [expr {[llength $chain_faults] == 0}] "16 chains [lrange $chain_faults 0 4]"
check "every scan flop chained" [expr {$chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] scan flops in chains"

# Scripted slices
if {[file exists $slices_file]} {
  set sites [open $slices_file]
  set count 0
  set moved {}
  set worst 0.0
  while {[gets $sites line] >= 0} {
    lassign [split $line " "] name x y
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name missing"
      continue
    }
    set location [$inst getLocation]
    set distance [expr {hypot([lindex $location 0] / $dbu - $x, [lindex $location 1] / $dbu - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $slice_tolerance} {
      lappend moved [format "%s %.2f um off" $name $distance]
    }
  }
  close $sites
  check "slice sites" [expr {$count > 0 && [llength $moved] == 0}] \
    [format "%d scripted registers, worst %.3f um from site, %d beyond %.1f um %s" \
      $count $worst [llength $moved] $slice_tolerance [lrange $moved 0 4]]
} else {
  check "slice sites" 0 "no site list at $slices_file"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
