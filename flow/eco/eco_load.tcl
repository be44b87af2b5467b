# Common part of the ECO stages: libraries, database, constraints, wires
#
# Each stage reads the database of the stage before it and writes its own, so
# that make restarts from the stage whose inputs changed. The routed wires are
# timed on the parasitics that sign-off reads: the database is written as DEF
# and extracted in OpenROAD by the project's timing checks' extraction
# (scripts/timing_extract.tcl), which gives sign-off's SPEF file line for
# line, and that SPEF is read for every corner, as sign-off reads one SPEF at
# every corner of ASAP7.

source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_extract_script [file normalize [file join [file dirname [info script]] ../../scripts/timing_extract.tcl]]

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
  set ::eco_corners $corners
}

# Extraction of the database as it stands, read for every corner
proc eco_extract {} {
  set work $::env(ECO_WORK)
  file mkdir $work
  write_def $work/eco.def
  if {[catch {exec env TIMING_DEF=$work/eco.def TIMING_SPEF=$work/eco.spef \
      openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_extract_script \
      > $work/extract.log 2>@1} message]} {
    error "ECO extraction failed, see $work/extract.log: $message"
  }
  if {$::eco_corners eq "slow"} {
    read_spef $work/eco.spef
  } else {
    foreach corner $::eco_corners {
      read_spef -corner $corner $work/eco.spef
    }
  }
}

# worst slack in ps, max or min
proc eco_worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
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
