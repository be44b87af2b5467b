# Kecapi-TRG sign-off configuration of the ECO layout, release 1.1
#
# The ECO (flow/eco) starts from the routed database of the base layout,
# release 1.0, re-drives the SRAM clock buffers, adds spare cells and repairs
# hold at FF. Nothing functional changes, so equivalence runs against the
# same synthesized netlist.

include = ["signoff/kecapi_trg.limits.toml", "signoff/kecapi_trg.common.toml"]

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/flow/results/asap7/kecapi_trg/eco/6_final.def"
gds = "build/flow/results/asap7/kecapi_trg/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/kecapi_trg/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["spare_*_flop"]
reason = "an ECO on the routed layout of release 1.0 keeps the ports, pins, outline, logic and the place of every cell; the spare scan flops, one in each group of spare cells, are registers that the logic of release 1.0 does not have, with every input tied low and the output free"

# committed hand-off views, equal to the ones that make eco-views builds
[[rebuilt]]
committed = "views/kecapi_trg.lef"
built = "build/views-eco/kecapi_trg.lef"

[[rebuilt]]
committed = "views/kecapi_trg_func_ss.lib"
built = "build/views-eco/kecapi_trg_func_ss.lib"

[[rebuilt]]
committed = "views/kecapi_trg_func_ff.lib"
built = "build/views-eco/kecapi_trg_func_ff.lib"

[[rebuilt]]
committed = "views/kecapi_trg_shift_ss.lib"
built = "build/views-eco/kecapi_trg_shift_ss.lib"

[[rebuilt]]
committed = "views/kecapi_trg_shift_ff.lib"
built = "build/views-eco/kecapi_trg_shift_ff.lib"
