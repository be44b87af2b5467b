# Each SRAM clock pin driven by a clock gate of its own in the routed DEF
#
# The gate's output net must reach that SRAM's clock pin and nothing else,
# and the gate's clock pin must hang on the free clock tree, reached from the
# clk port through buffers and inverters alone.

set script_dir [file dirname [info script]]
source $script_dir/check_count.tcl
source $script_dir/timing_load.tcl

set def_file [setting CHECK_DEF]
if {![file readable $def_file]} {
  puts "FAIL SRAM clock gates: cannot read $def_file"
  exit 1
}
read_layout $def_file
set block [ord::get_db_block]

proc driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# path from a pin back to the clk port through buffers and inverters
proc free_clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [linsert $path 0 clk]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set path [linsert $path 0 [$inst getName]]
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set srams 0
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set name [$inst getName]
  set clock_net [[$inst findITerm clk] getNet]
  set source [driver $clock_net]
  if {$source eq "NULL"} {
    check "SRAM clock gate $name" 0 "clk has no driver"
    continue
  }
  set gate [$source getInst]
  set master [[$gate getMaster] getName]
  set loads [expr {[llength [$clock_net getITerms]] - 1 + [llength [$clock_net getBTerms]]}]
  set feed ""
  if {[string match ICG* $master]} {
    set feed [free_clock_path [$gate findITerm CLK]]
  }
  set ok [expr {[string match ICG* $master] && [$source getMTerm] ne "NULL"
    && [[$source getMTerm] getName] eq "GCLK" && $loads == 1 && $feed ne ""
    && ![dict exists $gates [$gate getName]]}]
  dict set gates [$gate getName] $name
  check "SRAM clock gate $name" $ok [format "clk driven by %s (%s/%s), %d load, gate clocked from clk through %d buffers (%s)" \
    [$gate getName] $master [[$source getMTerm] getName] $loads [expr {max([llength $feed] - 1, 0)}] [lindex $feed end]]
}
check "SRAM count" [expr {$srams == 6}] "$srams SRAMs"
puts "checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
