# Scripted slice registers of the sorter and the lanes still on their sites in the routed DEF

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
set slices_file [setting CHECK_SLICES [file join [file dirname $def_file] slices.txt]]
set log_dir [file normalize [setting CHECK_LOG_DIR [file join [file dirname $def_file] .. .. .. .. logs asap7 kecapi_trg base]]]
set tolerance 1.0

foreach file [list $def_file $slices_file $log_dir] {
  if {![file readable $file]} {
    puts "FAIL slices: cannot read $file"
    exit 1
  }
}

# Count that the slice script reported in the flow's logs
set placed ""
foreach log_file [lsort [glob -nocomplain -directory $log_dir *.log]] {
  set log [open $log_file]
  while {[gets $log line] >= 0} {
    regexp {^Slices: ([0-9]+) registers placed by script} $line -> placed
  }
  close $log
}
if {$placed eq ""} {
  puts "FAIL slices: no count of placed registers in the logs in $log_dir"
  exit 1
}

# Sites, as the slice script wrote them: instance, lower-left x and y in um, orientation
set sites {}
set handle [open $slices_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$} $line -> name x y orient]} {
    close $handle
    puts "FAIL slices: line $line_number of $slices_file not understood: $line"
    exit 1
  }
  lappend sites [list $name $x $y $orient]
}
close $handle

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The DEF places a cell by the lower-left corner of its box, which is also
# where the slice script set it.
set found 0
set missing {}
set moved {}
set turned 0
set worst 0.0
set worst_name ""
foreach site $sites {
  lassign $site name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  incr found
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {hypot($inst_x / $dbu - $x, $inst_y / $dbu - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $tolerance} {
    lappend moved [format "%s %.2f um off" $name $distance]
  }
  if {[$inst getOrient] ne $orient} {
    incr turned
  }
}

source [file join [file dirname [info script]] check_count.tcl]

check "slice count" [expr {$placed > 0 && [llength $sites] == $placed && $found == $placed}] \
  "$placed placed by the slice script, [llength $sites] listed, $found found in the layout[expr {[llength $missing] ? ", missing [join [lrange $missing 0 4] {, }]" : ""}]"
check "slice sites" [expr {$found > 0 && [llength $moved] == 0}] \
  [format "worst %.3f um from its site%s, %d beyond %.1f um%s" $worst \
    [expr {$worst_name ne "" ? " ($worst_name)" : ""}] [llength $moved] $tolerance \
    [expr {[llength $moved] ? ": [join [lrange $moved 0 4] {, }]" : ""}]]
puts "INFO slice orientation: $turned of $found registers differ from the orientation of their site"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
