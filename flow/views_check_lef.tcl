# LEF abstract against the pin plan and the Liberty view

set views $::env(VIEWS_DIR)

source [file join [file dirname [info script]] .. scripts check_count.tcl]

read_lef $::env(VIEWS_TECH_LEF)
read_lef $views/kecapi_trg.lef
read_liberty $views/kecapi_trg_func_ss.lib

set master [[ord::get_db] findMaster kecapi_trg]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check size [expr {[$master getType] eq "BLOCK"}] \
  "[$master getType] [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# Edge and layer of every pin
# Streams enter on the west edge, the result leaves on the east edge, and
# the readout, APB, clocks, resets and scan are on the south edge.
proc expected_side {name} {
  switch -glob -- $name {
    trk_* - vtx_* - jet_* { return {west M4} }
    res_* { return {east {M4 M6}} }
    default { return {south M5} }
  }
}

proc pin_side {box width height} {
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == $height} { lappend sides north }
  return $sides
}

set signal_pins {}
set misplaced {}
set supply_layers {}
array set tally {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend supply_layers [[$box getTechLayer] getName]
    }
    continue
  }
  lappend signal_pins $name
  lassign [expected_side $name] side layers
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set found [pin_side $box $width $height]
  incr tally([join $found /],$layer)
  if {[llength $boxes] != 1 || $found ne $side || $layer ni $layers} {
    lappend misplaced "$name ($found $layer)"
  }
}
foreach key [lsort [array names tally]] {
  lassign [split $key ,] side layer
  puts [format "  %-6s %-3s %4d pins" $side $layer $tally($key)]
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $signal_pins] signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 9]"

set supply_layers [lsort -unique $supply_layers]
check supply_layer [expr {$supply_layers eq "M9"}] "VDD and VSS on $supply_layers"
set supply_names [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? "[$mterm getName]:[$mterm getSigType]" : [continue]}
}]]
check supply_pins [expr {$supply_names eq "VDD:POWER VSS:GROUND"}] $supply_names

# Nothing of the block's own may block M9, which the top grid lands on.
set top_obstructions 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    incr top_obstructions
  }
}
check m9_open [expr {$top_obstructions == 0}] "$top_obstructions obstructions on M9"

# Same ports in LEF and Liberty
set cell [sta::find_liberty_cell kecapi_trg]
set liberty_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_ports [[$members next] name]
    }
    $members finish
  } else {
    lappend liberty_ports [$port name]
  }
}
$iterator finish
set only_lef [lmap name $signal_pins { expr {$name in $liberty_ports ? [continue] : $name} }]
set only_liberty [lmap name $liberty_ports { expr {$name in $signal_pins ? [continue] : $name} }]
check lef_liberty_ports [expr {[llength $only_lef] == 0 && [llength $only_liberty] == 0}] \
  "[llength $signal_pins] in LEF, [llength $liberty_ports] in Liberty, LEF only: [lrange $only_lef 0 4], Liberty only: [lrange $only_liberty 0 4]"

puts "views LEF check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
