# Port timing of the Liberty views against flat timing of the netlist and SPEF

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set check $::env(VIEWS_CHECK)
set figures_file $views/check/flat_$corner.txt
# A view may be a little more pessimistic than flat timing in OpenSTA,
# because the router's timer, which writes it, takes some multi-input cells
# a few ps slower on early paths. It may never be optimistic by more than
# rounding.
set optimism_limit 3.0
set pessimism_limit 10.0

# Ports of the netlist, as {direction name width}
set ports {}
set netlist [open $views/kecapi_trg.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):0\]\s+)?([A-Za-z_0-9]+)\s*;} $line -> direction - high name]} {
    lappend ports [list $direction $name [expr {$high eq "" ? 0 : $high + 1}]]
  }
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $netlist

# Port groups, each with its clock: {name clock direction patterns}
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [list \
  [list west_in clk input {trk_* vtx_* jet_*}] \
  [list readout_in clk input {rdo_req_valid rdo_req_bx* rdo_rsp_ready}] \
  [list apb_in pclk input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
  [list scan_in clk input [lsearch -all -inline $core_chains scan_in*]] \
  [list scan_in_apb pclk input {scan_in[15]}] \
  [list result_out clk output {res_*}] \
  [list readout_out clk output {rdo_req_ready rdo_rsp_*}] \
  [list apb_out pclk output {apb_prdata* apb_pready apb_pslverr}] \
  [list scan_out clk output [lsearch -all -inline $core_chains scan_out*]] \
  [list scan_out_apb pclk output {scan_out[15]}] \
]

proc group_ports {patterns direction} {
  get_ports -quiet -filter "direction == $direction" $patterns
}

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, and scan_en drives the test enable of every gate. Holding it
# high would leave the gated registers untimed, so in shift mode both test
# controls stay free here.
proc test_controls {mode} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
  }
}

# Both sessions see the same clocks, loads, zero port delays and the 5%
# derates that every level applies. The views carry the derates in their
# checks but not in their delays, which the top derates as it does any
# cell. The SRAM's own derate counts in the flat session only.
proc constrain {mode sram} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_propagated_clock [all_clocks]
  test_controls $mode
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {$sram} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
  }
  set_load 5 [all_outputs]
  set_load 10 [get_ports {res_valid res_data[*]}]
  foreach group $::groups {
    lassign $group name clock direction patterns
    set members [group_ports $patterns $direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $members
    } else {
      set_output_delay 0 -clock $clock $members
    }
  }
}

# Worst setup and hold slack of each group's port paths
proc measure {} {
  set found {}
  foreach group $::groups {
    lassign $group name clock direction patterns
    set members [group_ports $patterns $direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $members -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $members -path_delay $side -group_path_count 1]
      }
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set found $name $side $worst
    }
  }
  return $found
}

file mkdir $views/check

if {$check eq "flat"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/kecapi_trg.v
  link_design kecapi_trg
  read_spef $views/kecapi_trg.spef

  # Drivers without loads (unused adder carries, spare ties) have no wire,
  # so only loaded nets must be annotated.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match */* $name] || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  puts "netlist and SPEF: [llength [get_nets *]] nets, $missing loaded nets without parasitics"

  # The modes differ only in the test controls, so shift mode follows on
  # the same constraints.
  set out [open $figures_file w]
  constrain func 1
  foreach mode {func shift} {
    test_controls $mode
    dict for {name sides} [measure] {
      dict for {side slack} $sides {
        puts $out "$mode $name $side $slack"
      }
    }
  }
  close $out
  if {$missing > 0} {
    exit 1
  }
  exit 0
}

# model: the view of one mode in a wrapper with the same ports
set mode $::env(VIEWS_MODE)
set wrapper_file $views/check/wrapper_${mode}_$corner.v
set wrapper [open $wrapper_file w]
puts $wrapper "module views_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
foreach port $ports {
  lassign $port direction name width
  if {$width > 0} {
    puts $wrapper "  $direction \[[expr {$width - 1}]:0\] $name;"
  } else {
    puts $wrapper "  $direction $name;"
  }
}
puts $wrapper "  kecapi_trg u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 1] [lindex $port 1] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

set flat {}
set figures [open $figures_file]
while {[gets $figures line] >= 0} {
  lassign $line figure_mode name side slack
  dict set flat $figure_mode $name $side $slack
}
close $figures

read_liberty $views/kecapi_trg_${mode}_$corner.lib
read_verilog $wrapper_file
link_design views_top

set failed 0
set pins [llength [get_pins u_block/*]]
set expected [tcl::mathop::+ {*}[lmap port $ports { expr {max(1, [lindex $port 2])} }]]
if {$pins != $expected} {
  puts "FAIL: the view has $pins of the $expected ports"
  incr failed
}

constrain $mode 0

# With zero port delays, the slack gives the setup and hold needs of an
# input and the late and early clock-to-output of an output, in ps.
proc figure {direction side clock slack} {
  set period [expr {$clock eq "clk" ? 1000.0 : 10000.0}]
  if {$side eq "max"} {
    return [expr {$period - $slack}]
  }
  if {$direction eq "input"} {
    return [expr {-$slack}]
  }
  return $slack
}

set names {input,max setup input,min hold output,max late output,min early}
set row "%-6s %-3s %-13s %-6s %8s %8s %6s %s"
puts [format $row mode corner group figure flat view diff ""]
set found [measure]
foreach group $groups {
  lassign $group name clock direction patterns
  foreach side {max min} {
    set label [dict get $names $direction,$side]
    set reference [dict get $flat $mode $name $side]
    set slack [dict get $found $name $side]
    if {$slack eq "" && $reference eq ""} {
      puts [format $row $mode $corner $name $label - - - ""]
      continue
    }
    if {$slack eq "" || $reference eq ""} {
      puts [format $row $mode $corner $name $label $reference $slack - FAIL]
      incr failed
      continue
    }
    set expected [figure $direction $side $clock $reference]
    set given [figure $direction $side $clock $slack]
    set difference [expr {$given - $expected}]
    set pessimism [expr {$label eq "early" ? -$difference : $difference}]
    set verdict [expr {$pessimism >= -$optimism_limit && $pessimism <= $pessimism_limit ? "" : "FAIL"}]
    if {$verdict ne ""} {
      incr failed
    }
    puts [format $row $mode $corner $name $label [format %.1f $expected] [format %.1f $given] [format %.1f $difference] $verdict]
  }
}
puts "views timing check, $mode at $corner: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed > 0} {
  exit 1
}
