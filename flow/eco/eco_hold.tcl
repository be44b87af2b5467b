# ECO stage 2: setup where the layout asks for it, hold at FF, then fill
#
# Timing is repaired on the parasitics that sign-off reads, and the cells of
# the earlier database stay where they are. Fill is taken out first and laid
# again at the end.
#
# Setup is repaired only where the layout's settings ask for it
# (ECO_SETUP_MARGIN and ECO_SETUP_ENOUGH, in ps; release 2.0 sets neither and
# skips this part). A round sizes and buffers the paths under the margin,
# legalizes the new and resized cells with every other cell held, routes the
# changed nets and extracts again; rounds go on, up to three, while the
# worst setup slack is under ECO_SETUP_ENOUGH.
#
# Hold is repaired at both corners with buffers only. The target is 10 ps of
# hold slack at every endpoint at FF, after the 10 ps hold uncertainty; the
# repair aims at 12 ps. A round repairs on the extracted wires (new nets on
# estimates), legalizes the new cells, routes the changed nets and extracts
# again; rounds go on, up to three, while an endpoint is under 11 ps. No
# setup margin is asked for, and hold repair keeps setup met.

source [file join [file dirname [info script]] eco_load.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_margin 12.0
set enough 11.0

eco_read $start {slow fast}
eco_extract
set block [ord::get_db_block]
set before [eco_snapshot]
puts [format "ECO hold: start, setup %.2f ps, hold %.2f ps" [eco_worst max] [eco_worst min]]

# fill out
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers

# setup, where the layout asks for it
proc eco_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}
set setup_margin [eco_setting ECO_SETUP_MARGIN]
set setup_enough [eco_setting ECO_SETUP_ENOUGH]
if {($setup_margin eq "") != ($setup_enough eq "")} {
  error "ECO_SETUP_MARGIN and ECO_SETUP_ENOUGH are set together or not at all"
}
if {$setup_margin ne ""} {
  for {set round 1} {$round <= 3} {incr round} {
    if {[eco_worst max] >= $setup_enough} {
      break
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    # only the new and the resized cells move
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    eco_release_cells $held
    global_route -end_incremental
    detailed_route
    eco_extract
    puts [format "ECO setup round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
  }
  eco_changes $before "ECO setup"
}

set held [eco_hold_cells]
for {set round 1} {$round <= 3} {incr round} {
  if {[eco_worst min] >= $enough} {
    break
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route
  eco_extract
  puts [format "ECO hold round %d: setup %.2f ps, hold %.2f ps" $round [eco_worst max] [eco_worst min]]
}
eco_release_cells $held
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
set restored 0
set dropped 0
foreach item $fill {
  lassign $item name master_name x y orient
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
puts "ECO fill: $restored fill cells of the start database laid again, $dropped gave way"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
eco_changes $before "ECO, fill included"
write_db $out
