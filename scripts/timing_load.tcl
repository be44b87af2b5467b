# Timing session of one mode and one corner on the routed DEF
#
# Each session reads one corner's Liberty, the DEF, the parasitics of
# scripts/timing_extract.tcl and one mode's constraints, with the clock tree
# built and every clock propagated. One corner a session, because with
# several loaded a generated or divided clock can mix the corners' latency.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc read_layout {def_file} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $def_file
}

proc load_timing {} {
  set def_file [setting TIMING_DEF]
  set spef_file [setting TIMING_SPEF]
  foreach file [list $def_file $spef_file {*}[setting TIMING_LIBS] [setting TIMING_SDC]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  foreach lib [setting TIMING_LIBS] {
    read_liberty $lib
  }
  read_layout $def_file
  read_spef $spef_file
  # The constraints give port budgets against the built tree.
  set ::clock_tree_built 1
  read_sdc [setting TIMING_SDC]
  set_propagated_clock [all_clocks]
}

# Mean of the early and the late arrival of a rising clock edge at a pin
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# SRAM instances and, for each, the clock pins of the registers that drive
# its inputs and take its outputs
proc sram_registers {} {
  set result {}
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set name [get_full_name $sram]
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set data_inputs {}
    foreach pin $inputs {
      if {[get_property $pin name] ne "clk"} {
        lappend data_inputs $pin
      }
    }
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    set clock_pins {}
    foreach start [get_fanin -to $data_inputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        dict set clock_pins [get_full_name $start] 1
      }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        continue
      }
      set inst [get_cells -of_objects $end]
      if {[get_property $inst is_macro] || [get_property $inst ref_name] eq "fakeram_256x64"} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
        dict set clock_pins [get_full_name $clock_pin] 1
      }
    }
    lappend result $name [dict keys $clock_pins]
  }
  return $result
}
