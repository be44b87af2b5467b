# Scan flop swap

# The kit's scan flops have a different pin list from the plain flops, so each
# flop is rebuilt under its own name with the same nets rather than swapped in
# place. Flops with an asynchronous set or clear have no scan twin and stay.
# The reset synchronizers' first two stages must be the only such flops.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en has no net"
}

set swapped 0
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFH(Q|QN)x([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> output size flavour]} {
    if {$output eq "Q"} {
      lappend unknown "[$inst getName] ($master_name)"
      continue
    }
    set scan_name "SDFHx${size}_ASAP7_75t_$flavour"
  } elseif {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    set scan_name "SDFLx${size}_ASAP7_75t_$flavour"
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend kept [$inst getName]
    continue
  } else {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDF)} $master_name]} {
      lappend unknown "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops, [llength $kept] asynchronous flops kept"
foreach name $kept {
  puts "  kept $name"
}
if {[llength $unknown] > 0} {
  foreach entry $unknown {
    puts "  no scan twin: $entry"
  }
  utl::error FLW 923 "[llength $unknown] sequential cells have no scan replacement"
}
if {[llength $kept] > 4} {
  utl::warn FLW 924 "more asynchronous flops than the two reset synchronizers hold"
}

# The modes' constraints hold scan_en by case analysis. The flow leaves it
# free, so that the repairs build a buffer tree for it and shift paths get
# hold repair.
unset_case_analysis [get_ports scan_en]
