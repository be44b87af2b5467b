# Models of the cells that the netlist CELLS_NETLIST uses, from the kit's Liberty, written to CELLS_OUT

yosys -import

set netlist_file $::env(CELLS_NETLIST)
set models_file $::env(CELLS_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Masters in the netlist
set masters [dict create]
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
      && $master ni {module input output inout wire assign}} {
    dict incr masters $master
  }
}
close $netlist
if {[dict size $masters] == 0} {
  error "no cell instances found in $netlist_file"
}

set from_liberty {}
set clock_gates {}
foreach master [lsort [dict keys $masters]] {
  if {[string match fakeram_* $master]} {
    continue
  } elseif {[string match ICG* $master]} {
    lappend clock_gates $master
  } else {
    lappend from_liberty $master
  }
}

# Liberty functions
foreach flavour {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*] {
      read_liberty -ignore_miss_func $lib
    }
  }
}
# The reader also builds a register for each flop's unused complement
# output. opt_clean removes it.
opt_clean
select {*}$from_liberty
write_verilog -noattr -selected $models_file

# The reader leaves out the clock gates, whose Liberty is a state table
# (a latch open while CLK is low, holding ENA or SE).
set models [open $models_file a]
foreach master $clock_gates {
  puts $models "
module $master (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
}
close $models

# Every master must now have a model
set written {}
set models [open $models_file]
while {[gets $models line] >= 0} {
  if {[regexp {^module\s+([A-Za-z0-9_]+)\s*\(} $line -> name]} {
    lappend written $name
  }
}
close $models
set missing {}
foreach master [concat $from_liberty $clock_gates] {
  if {$master ni $written} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  error "no model for [join $missing {, }]"
}
puts "Cell models: [llength $from_liberty] from Liberty, [llength $clock_gates] clock gates, in $models_file"
