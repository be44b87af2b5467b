# REVISION tie pairs
# The spare tie cell of each REVISION bit goes to the sites just east of the
# bit's own tie cell and is legalized from there, and both are held in
# place, so that a metal-only change of the bit moves one connection by
# less than a micron.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs 0
foreach tie [$block getInsts] {
  if {![regexp {^u_apb_regs\.g_revision.*\.u_tie$} [$tie getName]]} {
    continue
  }
  set other [$block findInst [regsub {u_tie$} [$tie getName] u_other]]
  if {$other eq "NULL"} {
    error "[$tie getName] has no spare tie cell"
  }
  lassign [$tie getLocation] x y
  $other setOrient [$tie getOrient]
  $other setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
  $other setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 16} {
  error "expected 16 REVISION tie pairs, found $pairs"
}
detailed_placement

# Both cells of a pair are fixed from here on. The legalizer may have
# put the spare in the next row, which is as close.
foreach tie [$block getInsts] {
  if {![regexp {^u_apb_regs\.g_revision.*\.u_tie$} [$tie getName]]} {
    continue
  }
  set other [$block findInst [regsub {u_tie$} [$tie getName] u_other]]
  lassign [$tie getLocation] tx ty
  lassign [$other getLocation] ox oy
  set distance [expr {(abs($ox - $tx) + abs($oy - $ty)) / double($dbu)}]
  if {$distance > 1.0} {
    error [format "REVISION pair %s: spare tie cell %.3f um away" [$tie getName] $distance]
  }
  $tie setPlacementStatus FIRM
  $other setPlacementStatus FIRM
}
puts "REVISION tie pairs: $pairs placed side by side and fixed"
