# Liberty timing model of the routed block at one corner and in one mode

# Only this corner's libraries are loaded, so that no other corner's delays
# can reach the model.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The port budgets count from the built tree, and the input driver stays out
# of the model (see the mode's SDC).
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $::env(VIEWS_SDC)

# Parasitics go in after the SDC, so that its port loads are timed with them.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

report_clock_min_period
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name kecapi_trg $::env(VIEWS_OUT)
