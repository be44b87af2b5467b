# Layout picture from a DEF for the run records

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# Scripted slices are highlighted. Signal wires and the rails are left out,
# and the supply grid or a placement density map is drawn on request.
proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  if {![info exists ::env(LAYOUT_SUPPLY)] || $::env(LAYOUT_SUPPLY) ne "1"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  if {[info exists ::env(LAYOUT_DENSITY)] && $::env(LAYOUT_DENSITY) eq "1"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true

  gui::clear_highlights -1
  if {[info exists ::env(LAYOUT_SLICES)] && [file exists $::env(LAYOUT_SLICES)]} {
    set slices [open $::env(LAYOUT_SLICES)]
    while {[gets $slices line] >= 0} {
      gui::highlight_inst [lindex [split $line " "] 0] 1
    }
    close $slices
  }

  gui::fit
  save_image -width 450 $::env(LAYOUT_IMAGE)
}

gui::show draw_layout false
