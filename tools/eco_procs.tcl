# The router's own commands for the ECO stages (flow/eco)
#
# laypnr times routed wires on an extraction handed straight to its timer,
# and repairs hold on them with repair_routed_timing, which routes and
# extracts again after each round and takes back a round that does worse.

# Extraction with the platform's rules, priced exactly on every net
proc eco_extract {} {
  extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Hold repair with buffers to the given margin (ps), on extracted wires, with
# slew and capacitance repair left out; up to three rounds
proc eco_repair_hold {margin} {
  repair_routed_timing -skip_design -hold_margin $margin \
    -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -rounds 3
}
