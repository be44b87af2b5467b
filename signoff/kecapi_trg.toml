# Kecapi-TRG sign-off configuration of release 2.0 in its frozen outline
# (make LAYOUT=frozen, the default)
#
# Release 2.0 is laid out anew from the RTL in the outline, pins, SRAM
# placement, slices and grid of release 1.0. The base flow places, builds
# the tree, places the spare cells and routes, and two ECO stages on the
# routed database (flow/eco) balance the SRAM clocks and repair hold at FF.
# The compact derivative of the same netlist has its own configuration,
# kecapi_trg_compact.toml.

include = ["signoff/kecapi_trg.limits.toml", "signoff/kecapi_trg.common.toml", "signoff/kecapi_trg.base.toml"]

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/flow/results/asap7/kecapi_trg/eco/6_final.def"
gds = "build/flow/results/asap7/kecapi_trg/eco/6_final.gds"

# Power of the workload at TT, the release's own goal: the SRAM clock
# gates take the estimate of the power breakdown to 34.0 mW.
[[goal]]
figure = "power_mw"
max = 35.0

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
