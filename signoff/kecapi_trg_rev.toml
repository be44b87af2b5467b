# Kecapi-TRG sign-off configuration of release 1.2
#
# Release 1.2 adds the REVISION register as a metal-only ECO (flow/eco,
# stage eco_revision) on the routed layout of release 1.1: spare cells are
# rewired and existing nets tapped, and no cell is added, removed, moved or
# resized. Equivalence runs against the netlist synthesized from the RTL at
# HEAD, which has the register.

include = ["signoff/kecapi_trg.limits.toml", "signoff/kecapi_trg.common.toml"]

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/flow/results/asap7/kecapi_trg/rev/6_final.def"
gds = "build/flow/results/asap7/kecapi_trg/rev/6_final.gds"

[frozen]
start = "build/flow/results/asap7/kecapi_trg/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change of the routed layout of release 1.1 keeps the ports, pins and outline and every cell, fill included, in its place"

# committed hand-off views, equal to the ones that make rev-views builds
[[rebuilt]]
committed = "views/kecapi_trg.lef"
built = "build/views-rev/kecapi_trg.lef"

[[rebuilt]]
committed = "views/kecapi_trg_func_ss.lib"
built = "build/views-rev/kecapi_trg_func_ss.lib"

[[rebuilt]]
committed = "views/kecapi_trg_func_ff.lib"
built = "build/views-rev/kecapi_trg_func_ff.lib"

[[rebuilt]]
committed = "views/kecapi_trg_shift_ss.lib"
built = "build/views-rev/kecapi_trg_shift_ss.lib"

[[rebuilt]]
committed = "views/kecapi_trg_shift_ff.lib"
built = "build/views-rev/kecapi_trg_shift_ff.lib"
