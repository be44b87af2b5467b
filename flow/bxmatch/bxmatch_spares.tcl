# Spare cells, changed nets and scan chains of the release 2.2 stages

set ::bxmatch_used {}
set ::bxmatch_touched {}

# The database at one corner (slow or fast), as eco_read reads it, but with
# the sequential Liberty that the own timing checks read: the ICG cells'
# clock arc loses its condition on the enables, which OpenSTA otherwise
# times with another arc and reads the request clock up to 4 ps early at FF.
proc bxmatch_read {db_file corner} {
  set folder $::env(ECO_WORK)/liberty
  file mkdir $folder
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set in [open $lib]
      set text [read $in]
      close $in
      set count [regsub -all -line {^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text "" text]
      if {$count == 0} {
        error "bxmatch: no ICG clock condition found in $lib"
      }
      set lib $folder/[file tail $lib]
      set out [open $lib w]
      puts -nonewline $out $text
      close $out
    }
    read_liberty -corner $corner $lib
    lappend ::bxmatch_libs $lib
  }
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::eco_corners [list $corner]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc point_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_group {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

# A spare is free while its output drives no net and no stage has taken it.
proc spare_free {inst} {
  if {[$inst getName] in $::bxmatch_used} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind (buf, inv, nand, nor, ao21, ao22, flop) nearest
# to a point, lower group first among equals. It counts as used from then on.
proc spare_pick {kind point} {
  set pattern [expr {$kind in {buf inv} ? "^spare_(\\d+)_${kind}\[01\]\$" : "^spare_(\\d+)_${kind}\$"}]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> group] || ![spare_free $inst]} {
      continue
    }
    set distance [point_distance [inst_center $inst] $point]
    if {$best eq "" || $distance < $best_distance
        || ($distance == $best_distance && $group < $best_group)} {
      set best $inst
      set best_distance $distance
      set best_group $group
    }
  }
  if {$best eq ""} {
    error "bxmatch: no free spare $kind left"
  }
  lappend ::bxmatch_used [$best getName]
  return $best
}

# A named spare of a group, or the nearest free one of its kind if it is taken
proc spare_take {group kind} {
  set inst [[ord::get_db_block] findInst spare_${group}_$kind]
  if {$inst ne "NULL" && [spare_free $inst]} {
    lappend ::bxmatch_used [$inst getName]
    return $inst
  }
  return [spare_pick [string trimright $kind 01] [inst_center [[ord::get_db_block] findInst spare_${group}_tie]]]
}

proc touch_net {net} {
  dict set ::bxmatch_touched [$net getName] $net
}

proc touched_nets {} {
  dict values $::bxmatch_touched
}

# A REVISION bit that reads 0 moves its one load from its TIELO to the
# TIEHI beside it.
proc revision_set {bit} {
  revision_move $bit high "moved to"
}

# A bit that a later release returns to 0 moves its load back from the
# TIEHI to its TIELO.
proc revision_clear {bit} {
  revision_move $bit low "moved back to"
}

# The move itself: the load of REVISION bit bit goes to the tie cell that
# side names (high: the spare TIEHI, low: the TIELO). A move back to the
# TIELO needs the load on the TIEHI and the TIELO free.
proc revision_move {bit side words} {
  set block [ord::get_db_block]
  set low [$block findInst "u_apb_regs.g_revision\\\[$bit\\\].u_bit.g_zero.u_tie"]
  set high [$block findInst "u_apb_regs.g_revision\\\[$bit\\\].u_bit.g_zero.u_other"]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "REVISION bit $bit is not a TIELO with its spare TIEHI"
  }
  if {$side eq "high"} {
    set from [$low findITerm L]
    set to [$high findITerm H]
  } else {
    set from [$high findITerm H]
    set to [$low findITerm L]
  }
  set net [$from getNet]
  if {$side eq "low" && ($net eq "NULL" || [$to getNet] ne "NULL")} {
    error "REVISION bit $bit is not on its TIEHI"
  }
  $low setDoNotTouch 0
  $high setDoNotTouch 0
  $from disconnect
  $to connect $net
  touch_net $net
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts "REVISION bit $bit net [$net getName] $words [[$to getInst] getName]"
}

# The touched nets lose their wires and are routed again, on M2 to M7, after
# an incremental global route that global_route -start_incremental opened.
proc route_touched {} {
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "bxmatch: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  touch_net $net
  return $net
}

# Moves a pin of a cell to a net. The cell and the net it leaves (a spare's
# tie net) lose dont_touch, which would refuse the change.
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "bxmatch: [$inst getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch_net $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch_net $net
}

# Every spare and spare tie net is dont_touch again at the end of a stage.
proc spare_keep {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_\d+_tielo$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc spare_report {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $::bxmatch_used {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts [format "bxmatch spare %-16s %-20s at %8.3f %8.3f  %s" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins " "]]
  }
}

# scan chain report: a list of {header names}, header "chain N clock C length L"
proc read_chains {file} {
  set chains {}
  set header ""
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "chain *" $line]} {
      if {$header ne ""} {
        lappend chains [list $header $names]
      }
      set header $line
      set names {}
    } elseif {[string trim $line] ne ""} {
      if {$header eq ""} {
        error "bxmatch: $file does not start with a chain"
      }
      lappend names [string trim $line]
    }
  }
  close $in
  if {$header ne ""} {
    lappend chains [list $header $names]
  }
  return $chains
}

proc write_chains {chains file} {
  set out [open $file w]
  foreach chain $chains {
    lassign $chain header names
    if {![regexp {^chain (\d+) clock (\S+) length \d+$} $header -> number clock]} {
      error "bxmatch: chain header '$header' not understood"
    }
    puts $out "chain $number clock $clock length [llength $names]"
    foreach name $names {
      puts $out "  $name"
    }
  }
  close $out
}

# the cell after a flop in its chain, or NULL at the end
proc chain_next {chains inst} {
  foreach chain $chains {
    set names [lindex $chain 1]
    set position [lsearch -exact $names [$inst getName]]
    if {$position >= 0 && $position < [llength $names] - 1} {
      return [[ord::get_db_block] findInst [lindex $names [expr {$position + 1}]]]
    }
  }
  return NULL
}

# Puts a flop into a chain right after another one: the flop takes the scan
# input of the next flop, and drives it.
proc chain_insert {chains after flop} {
  set block [ord::get_db_block]
  set name [$after getName]
  set result {}
  set found 0
  foreach chain $chains {
    lassign $chain header names
    set position [lsearch -exact $names $name]
    if {$position >= 0} {
      if {$position == [llength $names] - 1} {
        error "bxmatch: $name ends its chain"
      }
      set next [$block findInst [lindex $names [expr {$position + 1}]]]
      set next_si [$next findITerm SI]
      set shift_net [$next_si getNet]
      spare_connect $flop SI $shift_net
      $next_si disconnect
      touch_net $shift_net
      $next_si connect [[$flop findITerm QN] getNet]
      set names [linsert $names [expr {$position + 1}] [$flop getName]]
      puts "bxmatch: [$flop getName] joins '$header' after $name, before [$next getName]"
      set found 1
    }
    lappend result [list $header $names]
  }
  if {!$found} {
    error "bxmatch: $name is on no scan chain"
  }
  return $result
}

# worst slack in ps of the paths that report_checks would give, at one corner
proc path_slack {corner side args} {
  if {$::eco_corners ne "slow"} {
    lappend args -corner $corner
  }
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

# Hold at FF in OpenROAD, which sign-off and the own timing checks use, on
# the DEF and SPEF of the last eco_extract: a dict of endpoint and slack for
# every endpoint under a limit (ps), with the given pins whatever their slack.
# laypnr's own timing read the request address flops 3 to 4 ps better.
set ::bxmatch_script_dir [file dirname [info script]]
proc openroad_hold {limit pins} {
  set work $::env(ECO_WORK)
  set log $work/hold_slacks.log
  if {[catch {exec env TIMING_DEF=$work/eco.def TIMING_SPEF=$work/eco.spef TIMING_LIBS=$::bxmatch_libs \
      TIMING_SDC=$::env(ECO_SDC) BXMATCH_HOLD_LIMIT=$limit BXMATCH_HOLD_PINS=$pins \
      BXMATCH_TIMING_LOAD=[file normalize $::bxmatch_script_dir/../../scripts/timing_load.tcl] \
      openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::bxmatch_script_dir/bxmatch_hold_slacks.tcl > $log 2>@1} message]} {
    error "bxmatch: hold slacks failed, see $log: $message"
  }
  set in [open $log]
  set text [read $in]
  close $in
  if {![string match "*hold slacks: done*" $text]} {
    error "bxmatch: hold slacks did not finish, see $log"
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(endpoint|pin) (\S+) (\S+)$} $line -> kind name slack]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# setup and hold of the new paths at the corners of the session, and of the
# response bit
proc new_path_report {label flops response_flop and} {
  set response_d "[$response_flop getName]/D"
  foreach corner $::eco_corners {
    foreach flop $flops {
      set name [$flop getName]
      puts [format "%s %s %-13s hold at D %8s  setup at D %8s  setup from QN %8s" $label $corner $name \
        [path_slack $corner min -to [get_pins $name/D]] [path_slack $corner max -to [get_pins $name/D]] \
        [path_slack $corner max -from [get_pins $name/CLK]]]
    }
    puts [format "%s %s response bit 383 setup %8s  hold %8s  setup through the match %8s" $label $corner \
      [path_slack $corner max -to [get_pins $response_d]] [path_slack $corner min -to [get_pins $response_d]] \
      [path_slack $corner max -through [get_pins [$and getName]/A2] -to [get_pins $response_d]]]
  }
}

# The free delay element nearest to a point: a spare buffer, or a pair of
# spare inverters of one group. Buffers within 25 um come first, because the
# inverters are what a later XOR needs. Returns the cells, in path order.
proc delay_pick {point} {
  set reach [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set block [ord::get_db_block]
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_buf[01]$} $name -> group] && [spare_free $inst]} {
      set cells [list $inst]
    } elseif {[regexp {^spare_(\d+)_inv0$} $name -> group] && [spare_free $inst]} {
      set other [$block findInst spare_${group}_inv1]
      if {![spare_free $other]} {
        continue
      }
      set cells [list $inst $other]
    } else {
      continue
    }
    set distance [point_distance [inst_center $inst] $point]
    set far [expr {[llength $cells] == 2 || $distance > $reach}]
    set key [list $far $distance [llength $cells] $group $name]
    if {$best eq "" || [lsort -command compare_keys [list $key $best_key]] ne [list $best_key $key]} {
      set best $cells
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "bxmatch: no free spare buffer or inverter pair left"
  }
  foreach inst $best {
    lappend ::bxmatch_used [$inst getName]
  }
  return $best
}

proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}

# Puts delay cells in front of a pin: the pin's net drives the first, and
# the last drives the pin on a net of its own.
proc delay_insert {pin cells prefix} {
  set net [$pin getNet]
  foreach inst $cells {
    spare_connect $inst A $net
    set net [new_net "${prefix}_[$inst getName]"]
    spare_connect $inst Y $net
  }
  touch_net [$pin getNet]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $net
}
