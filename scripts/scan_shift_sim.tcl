# Scan chains traced from scan_out back to scan_in in a netlist, against the flow's chain report

lassign $argv netlist_file report_file table_file
if {$table_file eq ""} {
  puts "FAIL arguments: usage NETLIST CHAIN_REPORT CHAIN_TABLE_OUT"
  exit 2
}
foreach file [list $netlist_file $report_file] {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    exit 2
  }
}

set chain_count 16
set output_pins {Y QN Q CON SN GCLK H L rd_out}

source [file join [file dirname [info script]] check_count.tcl]

# Names as the netlist escapes them and as the flow's report does
proc plain_name {name} {
  return [string map {\\ ""} [string trim $name]]
}

# Instances and the drivers of nets
set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all -line {//.*$} $text "" text

set master_of [dict create]
set pins_of [dict create]
set driver_of [dict create]
set unparsed 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$} $statement -> target source]} {
    set name "assign [plain_name $target]"
    dict set master_of $name ASSIGN
    dict set pins_of $name [dict create A [plain_name $source]]
    dict set driver_of [plain_name $target] [list $name Y]
    continue
  }
  if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]
      || $master in {module input output inout wire}} {
    if {$statement ne "" && ![regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} {
      incr unparsed
    }
    continue
  }

  # Single nets, and the buses of the SRAMs as concatenations
  set name [plain_name $name]
  set pins [dict create]
  set buses [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*((?:\\\S+\s)|[^(){}\s]*)\s*\)} $body] {
    dict set pins $pin [plain_name $net]
  }
  foreach {-> pin nets} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*\{([^{}]*)\}\s*\)} $body] {
    dict set buses $pin [lmap net [split $nets ,] {plain_name $net}]
  }
  if {[dict size $pins] + [dict size $buses] != [regexp -all {\.[A-Za-z0-9_]+\s*\(} $body]} {
    incr unparsed
    continue
  }
  dict set master_of $name $master
  dict set pins_of $name $pins
  dict for {pin net} $pins {
    if {$pin in $output_pins && $net ne ""} {
      dict set driver_of $net [list $name $pin]
    }
  }
  dict for {pin nets} $buses {
    if {$pin in $output_pins} {
      foreach net $nets {
        dict set driver_of $net [list $name $pin]
      }
    }
  }
}
if {$unparsed > 0 || [dict size $master_of] == 0} {
  puts "FAIL netlist: [dict size $master_of] instances read, $unparsed statements not understood"
  exit 2
}
puts "INFO netlist: [dict size $master_of] instances"

# Chains in the flow's report, first flop first
set reported [dict create]
set handle [open $report_file]
set chain ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain\s+([0-9]+)\s+clock\s+(\S+)\s+length\s+([0-9]+)$} $line -> chain clock length]} {
    dict set reported $chain [dict create clock $clock length $length flops {}]
  } elseif {$chain ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    dict with reported $chain {
      lappend flops [plain_name $name]
    }
  } elseif {[string trim $line] ne ""} {
    close $handle
    puts "FAIL chain report: line not understood: $line"
    exit 2
  }
}
close $handle

# Walk back from each scan output through buffers and inverters to the flop
# that drives it, then from that flop's SI, until the chain's scan input.
set table {}
set chained 0
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inverters 0
  set fault ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {[regexp {^scan_in\[([0-9]+)\]$} $net -> source_chain]} {
      if {$source_chain != $chain} {
        set fault "starts at $net"
      }
      break
    }
    if {![dict exists $driver_of $net]} {
      set fault "net $net has no driver"
      break
    }
    lassign [dict get $driver_of $net] inst pin
    set master [dict get $master_of $inst]
    set pins [dict get $pins_of $inst]
    if {[regexp {^(BUF|HB|CKBUF|ASSIGN)} $master]} {
      set net [dict get $pins A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set net [dict get $pins A]
    } elseif {[regexp {^SDF} $master] && $pin eq "QN"} {
      lappend flops $inst
      set net [dict get $pins SI]
    } else {
      set fault "net $net comes from $inst ($master)"
      break
    }
  }
  if {$steps == 100000} {
    set fault "no scan input reached, the chain loops"
  }
  set flops [lreverse $flops]
  set length [llength $flops]
  incr chained $length
  foreach flop $flops {
    dict set on_chain $flop $chain
  }

  # Each scan flop drives QN, so it inverts once
  set inversions [expr {$length + $inverters}]
  set parity [expr {$inversions % 2 ? "inverting" : "true"}]
  check "chain $chain trace" [expr {$fault eq "" && $length > 0}] \
    [expr {$fault eq "" ? "$length flops, $inverters inverters, $parity" : $fault}]

  if {![dict exists $reported $chain]} {
    check "chain $chain report" 0 "not in the flow's report"
  } else {
    set wanted [dict get $reported $chain]
    set reported_flops [dict get $wanted flops]
    set order "same order"
    for {set index 0} {$index < max($length, [llength $reported_flops])} {incr index} {
      if {[lindex $flops $index] ne [lindex $reported_flops $index]} {
        set order "first difference at flop $index ([lindex $flops $index] against [lindex $reported_flops $index])"
        break
      }
    }
    check "chain $chain report" [expr {[dict get $wanted length] == $length && $order eq "same order"}] \
      "[dict get $wanted length] flops on [dict get $wanted clock] in the flow's report, $length in the netlist, $order"
  }
  lappend table "$chain $length [expr {$inversions % 2}]"
}
puts "INFO chains: $chained scan flops in $chain_count chains"

# Every scan flop is on a chain, but the spare flops (spare_N_flop), which
# are on none: their scan input and enable are tied low with their other
# inputs, so that a metal-only change can take them.
set spares {}
set stray {}
dict for {inst master} $master_of {
  if {![regexp {^SDF} $master] || [dict exists $on_chain $inst]} {
    continue
  }
  if {[regexp {^spare_[0-9]+_flop$} $inst]} {
    lappend spares $inst
  } else {
    lappend stray $inst
  }
}
check "flops off the chains" [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] == 0 ? "every scan flop but the spares is on a chain" \
    : "[llength $stray] scan flops on no chain: [lrange [lsort $stray] 0 9]"}]
puts "INFO spare flops: [llength $spares] on no chain, as intended"

set handle [open $table_file w]
puts $handle [join $table "\n"]
close $handle

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
