# Floorplan footprint: the SRAM band, then the block pins around it
set flow_scripts [file dirname [info script]]
source $flow_scripts/macros.tcl
source $flow_scripts/pins.tcl
