# ECO stage of release 1.2: the REVISION register on spare cells, metal only
#
# The patch (revision_patch.tcl) rewires spare cells of the release 1.1
# layout and taps existing nets. No cell is added, removed, moved or resized
# and the fill stays, so only the changed nets are routed again. The result
# is timed on sign-off's parasitics at SS and FF.

source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] revision_patch.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)

eco_read $start {slow fast}
set block [ord::get_db_block]
set before [eco_snapshot]

# existing nets, found by the logic that drives them
proc revision_master_kind {inst} {
  regexp {^([A-Z]+?)[0-9]*x} [[$inst getMaster] getName] -> kind
  return $kind
}

proc revision_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc revision_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc revision_tap {expression} {
  set block [ord::get_db_block]
  set arguments [lrange $expression 1 end]
  switch -- [lindex $expression 0] {
    port {
      set bterm [$block findBTerm [lindex $arguments 0]]
      if {$bterm eq "NULL"} {
        error "ECO revision: no port [lindex $arguments 0]"
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || [revision_master_kind [[lindex $loads 0] getInst]] ne "BUF"} {
        error "ECO revision: port [lindex $arguments 0] does not drive one input buffer"
      }
      return [revision_output [[lindex $loads 0] getInst]]
    }
    d {
      set inst [$block findInst [lindex $arguments 0]]
      if {$inst eq "NULL"} {
        error "ECO revision: no register [lindex $arguments 0]"
      }
      return [[$inst findITerm D] getNet]
    }
    inv -
    or -
    and {
      set kind [string toupper [lindex $expression 0]]
      set wanted {}
      set free 0
      foreach argument $arguments {
        if {$argument eq "*"} {
          incr free
        } else {
          lappend wanted [[revision_tap $argument] getName]
        }
      }
      # candidates: cells of this kind on the first named net
      set found {}
      foreach iterm [[$block findNet [lindex $wanted 0]] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [revision_master_kind $inst] ne $kind} {
          continue
        }
        set inputs [revision_inputs $inst]
        if {[llength $inputs] != [llength $wanted] + $free} {
          continue
        }
        set match 1
        foreach net $wanted {
          if {$net ni $inputs} {
            set match 0
          }
        }
        if {$match} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "ECO revision: [llength $found] cells match $expression"
      }
      return [revision_output [lindex $found 0]]
    }
    default {
      error "ECO revision: unknown tap $expression"
    }
  }
}

set nets {}
foreach {name expression} $revision_taps {
  set net [revision_tap $expression]
  dict set nets $name $net
  puts "ECO revision: $name is [$net getName]"
}

# spares: each must still be free, inputs on its group's tie net
proc revision_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "ECO revision: no spare cell $name"
  }
  regexp {^spare_([0-9]+)_} $name -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tielo")} {
      error "ECO revision: $name is not free"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "ECO revision: $name is not free"
    }
  }
  return $inst
}

proc revision_net {name} {
  upvar nets nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      error "ECO revision: net $name exists already"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

set touched {}
proc revision_connect {inst pin net} {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO revision: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend touched $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
}

set used {}

# The router follows the edits from here on.
global_route -start_incremental

# decode and read strobe
foreach {name pins function} $revision_decode {
  set inst [revision_spare $name]
  $inst setDoNotTouch 0
  lappend used $inst
  foreach {pin net_name} $pins {
    revision_connect $inst $pin [revision_net $net_name]
  }
  puts "ECO revision: $name ($function)"
}
set register [$block findInst $revision_pslverr_register]
revision_connect $register D [revision_net rev_pslverr_d]

# bits: the group's "1" is its first inverter's output
foreach {bit name} $revision_bits {
  set inst [revision_spare $name]
  $inst setDoNotTouch 0
  lappend used $inst
  regexp {^spare_([0-9]+)_} $name -> group
  set tie [$block findNet spare_${group}_tielo]
  set one_inverter [$block findInst spare_${group}_inv0]
  if {[revision_output $one_inverter] eq "NULL"} {
    revision_spare spare_${group}_inv0
    $one_inverter setDoNotTouch 0
    lappend used $one_inverter
    revision_connect $one_inverter Y [revision_net spare_${group}_one]
  }
  set one [revision_output $one_inverter]
  set value [expr {($revision_value >> $bit) & 1 ? $one : $tie}]
  set register [$block findInst u_apb_regs.read_hold\[$bit\]\$_SDFF_PP0_]
  set hold_d [[$register findITerm D] getNet]
  set new_d [revision_net rev_read_hold_d_$bit]
  revision_connect $register D $new_d
  revision_connect $inst Y $new_d
  revision_connect $inst A1 [revision_net rev_read]
  revision_connect $inst A2 $value
  switch [[$inst getMaster] getName] {
    AO21x1_ASAP7_75t_R {
      revision_connect $inst B $hold_d
    }
    AO22x1_ASAP7_75t_R {
      revision_connect $inst B1 $hold_d
      revision_connect $inst B2 $one
    }
    default {
      error "ECO revision: $name is no AND-OR cell"
    }
  }
  puts "ECO revision: bit $bit on $name, [expr {$value eq $one ? 1 : 0}]"
}

# The used spares stay dont_touch, and so do the groups' tie and "1" nets.
foreach inst $used {
  $inst setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# routing of the changed nets only
puts "ECO revision: [llength $used] spares used, [llength $touched] nets changed"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $::env(ECO_WORK)
detailed_route -output_drc $::env(ECO_WORK)/revision_drc.rpt

eco_extract
puts [format "ECO revision: setup %.2f ps, hold %.2f ps" [eco_worst max] [eco_worst min]]
eco_changes $before "ECO revision"
write_db $out
