# Share of SLVT cells among the standard cells of the final DEF (taps, fill and decaps not counted)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}
set def_file [setting CHECK_DEF ""]
set limit 25.0

if {![file readable $def_file]} {
  puts "FAIL SLVT share: cannot read $def_file"
  exit 1
}

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file
set block [ord::get_db_block]

# Cells by flavour
set counts [dict create L 0 R 0 SL 0]
set excluded [dict create taps 0 fill 0 decaps 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded taps
  } elseif {[string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decaps
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

puts [format "INFO flavours: LVT %d, RVT %d, SLVT %d of %d standard cells" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total]
puts [format "INFO not counted: %d taps, %d fill, %d decaps, %d macros" \
  [dict get $excluded taps] [dict get $excluded fill] [dict get $excluded decaps] [dict get $excluded macros]]

if {[llength $unknown] > 0} {
  puts "FAIL SLVT share: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$total == 0} {
  puts "FAIL SLVT share: no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %.2f%% (%d of %d standard cells, limit %.0f%%)" \
  $verdict $share [dict get $counts SL] $total $limit]
if {$verdict ne "PASS"} {
  exit 1
}
