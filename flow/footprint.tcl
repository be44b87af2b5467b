# Floorplan footprint: the SRAM band, then the block pins around it
set flow_scripts [file dirname [info script]]
source $flow_scripts/macros.tcl
source $flow_scripts/pins.tcl

# REVISION tie cells
# Each REVISION bit has its own tie cell and a spare tie cell of the other
# value. Tie fanout repair, which follows, would replace them with copies at
# their loads, so they are kept as synthesized.
set revision_ties [get_cells -hierarchical u_apb_regs.g_revision*]
if {[llength $revision_ties] != 32} {
  error "expected 32 REVISION tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties
