# Per-instance power and per-pin activity of the routed block, for the power
# breakdown (scripts/power_breakdown.py)
#
# The session is set up as the sign-off power check sets up its own: the TT
# Liberty of the three threshold voltages and the SRAM, the routed DEF, the
# parasitics that sign-off extracted at TT, the port loads of the func mode
# and the activity of the workload run on the final netlist. The last three
# are files of a sign-off run (POWER_SIGNOFF, its output folder). No clock is
# defined: every pin's activity is annotated.
#
# Two passes are written:
#   pass "workload":  every pin at its annotated activity
#   pass "clock":     every pin of a register or an SRAM other than its clock
#                     pin at zero activity, so that the internal power left in
#                     those instances is that of their clock pins
#
# Output (POWER_OUT), tab-separated lines:
#   INST pass name cell internal_w switching_w leakage_w
#   PIN name pin direction net density_per_s duty origin
#   REG name                      (all_registers -cells)
#   PORT name direction net

source [file join [file dirname [info script]] timing_load.tcl]

set signoff_dir [setting POWER_SIGNOFF]
set spef_file $signoff_dir/parasitics/TT.spef
set ports_sdc $signoff_dir/power/ports.sdc
set activity_file $signoff_dir/activity/activity.tcl
set def_file [setting POWER_DEF]
foreach file [list $spef_file $ports_sdc $activity_file $def_file {*}[setting POWER_LIBS]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_layout $def_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
# The activity file keeps its table in the namespace ::so.
namespace eval ::so {}
source $activity_file

set out [open [setting POWER_OUT] w]
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc write_instances {out pass instances} {
  foreach inst $instances {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} {
      error "no power for [plain $inst]: $power"
    }
    puts $out [join [list INST $pass [plain $inst] [get_property $inst ref_name] {*}[lrange $power 0 2]] \t]
  }
}

set leaves [sta::network_leaf_instances]
write_instances $out workload $leaves

set unannotated 0
set zeroed {}
set checked {}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
  puts $out "REG\t[plain $inst]"
}
foreach inst $leaves {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  set clocked [expr {[dict exists $registers $name] || $cell eq "fakeram_256x64"}]
  if {$clocked} {
    lappend checked $inst
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [plain $net]}]
    set activity [get_property $pin activity]
    if {$net ne "NULL" && [lindex $activity 2] ne "user"} {
      incr unannotated
    }
    set pin_name [get_property $pin lib_pin_name]
    puts $out [join [list PIN $name $pin_name [get_property $pin direction] $net_name \
                       [lindex $activity 0] [lindex $activity 1] [lindex $activity 2]] \t]
    if {$clocked && $pin_name ni {CLK clk} && $net ne "NULL"} {
      lappend zeroed $pin
    }
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port [get_full_name $port] has no net in the layout"
  }
  puts $out [join [list PORT [get_full_name $port] $direction [[$bterm getNet] getName]] \t]
}
puts "pins not annotated by the workload: $unannotated"

# clock pass: the registers' and SRAMs' other pins at zero activity
foreach pin $zeroed {
  set_power_activity -pins $pin -density 0 -duty 0
}
write_instances $out clock $checked
close $out
puts "instances [llength $leaves], registers [dict size $registers], clock pass [llength $checked] instances, [llength $zeroed] pins zeroed"
