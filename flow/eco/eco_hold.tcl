# ECO stage 3: hold at FF, then fill
#
# Hold is repaired at both corners on the extracted wires, with buffers only;
# cells of the earlier database stay where they are. The target is 10 ps of
# hold slack at every endpoint at FF, after the 10 ps hold uncertainty. The
# repair aims at 12 ps, because the router's timer reads hold a little
# differently from sign-off's: on release 1.0 it read the worst end 0.8 ps
# lower, and on this ECO's result 2.4 ps higher (12.8 against 10.4 ps, in
# runs/release_1_1.rst). No setup margin is asked for, so the repair makes
# no setup move while setup is met.

source [file join [file dirname [info script]] eco_load.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_margin 12.0

eco_read $start {slow fast}
eco_extract
set block [ord::get_db_block]
set before [eco_snapshot]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set held [eco_hold_cells]
eco_repair_hold $hold_margin
eco_release_cells $held
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
eco_changes $before "ECO hold"

# fill: each cell of the start database's fill where its sites are free,
# then new fill in the gaps that are left
# occupied sites by row: {x0 x1} of every other cell, sorted by x0
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set starts {}
dict for {y spans} $occupied {
  set spans [lsort -integer -index 0 $spans]
  dict set occupied $y $spans
  dict set starts $y [lmap span $spans {lindex $span 0}]
}
proc clear_of_cells {y x0 x1} {
  upvar occupied occupied starts starts
  if {![dict exists $occupied $y]} {
    return 1
  }
  set spans [dict get $occupied $y]
  # the last span that starts before x1, and those before it that reach x0
  set index [lsearch -integer -bisect [dict get $starts $y] [expr {$x1 - 1}]]
  for {} {$index >= 0} {incr index -1} {
    lassign [lindex $spans $index] a b
    if {$b > $x0} {
      return 0
    }
    # spans are at most a few um wide, so stop well before x0
    if {$a < $x0 - 20000} {
      break
    }
  }
  return 1
}
set db [ord::get_db]
set fill_file [open $::env(ECO_FILL)]
set restored 0
set dropped 0
while {[gets $fill_file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  if {[clear_of_cells $y $x [expr {$x + [$master getWidth]}]]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    incr dropped
  }
}
close $fill_file
puts "ECO fill: $restored fill cells of the start database laid again, $dropped gave way"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
eco_changes $before "ECO, fill included"
write_db $out
