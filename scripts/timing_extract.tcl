# Parasitics of the routed DEF for the project's timing checks
#
# The platform's rules hold one RC model, so one file serves every corner.
# The cut layers get the platform's via resistances, in ohms, as the sign-off
# extraction sets them, so that both read the same parasitics.

source [file join [file dirname [info script]] timing_load.tcl]

read_layout [setting TIMING_DEF]
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [setting TIMING_SPEF]
