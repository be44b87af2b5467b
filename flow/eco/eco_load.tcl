# Common part of the ECO stages: libraries, database, constraints, wires
#
# Each stage reads the database of the stage before it and writes its own, so
# that make restarts from the stage whose inputs changed. The routed wires are
# timed on their extraction, with the platform's rules and the via resistances
# that the sign-off extraction sets, in ohms.

source $::env(SCRIPTS_DIR)/util.tcl
# eco_extract and eco_repair_hold come from the make include of the ECO,
# which holds what is particular to the router.
source $::env(ECO_PROCS)

# corners: slow, or slow and fast
proc eco_read {db_file corners} {
  if {$corners eq "slow"} {
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      set variable [string toupper $corner]_LIB_FILES
      foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Mean of early and late rising arrival at a pin, in a one-corner session
proc eco_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

# Every instance's place and master, to count what a stage changed
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc eco_changes {before label} {
  set added 0
  set moved 0
  set resized 0
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  puts "$label: $added cells added, $removed removed, $resized resized, $moved moved"
  return [list $added $removed $resized $moved]
}

# Cells of the start database keep their places: they are held FIRM while
# the new cells are legalized, and set back to PLACED afterwards.
proc eco_hold_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc eco_release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
