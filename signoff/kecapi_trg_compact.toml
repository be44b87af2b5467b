# Kecapi-TRG sign-off configuration of the compact derivative
# (make LAYOUT=compact)
#
# Release 2.0's netlist laid out a second time in an outline sized at 62%
# starting utilization (flow/compact/config.mk), with release 2.0's flow,
# ECO stages, pins, SRAM band and grid. The macro keeps the name kecapi_trg.

include = ["signoff/kecapi_trg_compact.limits.toml", "signoff/kecapi_trg.common.toml", "signoff/kecapi_trg.base.toml"]

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/compact/flow/results/asap7/kecapi_trg/eco/6_final.def"
gds = "build/compact/flow/results/asap7/kecapi_trg/eco/6_final.gds"

# Power of the workload at TT, release 2.0's own goal, which the derivative
# keeps.
[[goal]]
figure = "power_mw"
max = 35.0

# committed hand-off views of the derivative, equal to the ones that
# make eco-views LAYOUT=compact builds
[[rebuilt]]
committed = "views/compact/kecapi_trg.lef"
built = "build/compact/views-eco/kecapi_trg.lef"

[[rebuilt]]
committed = "views/compact/kecapi_trg_func_ss.lib"
built = "build/compact/views-eco/kecapi_trg_func_ss.lib"

[[rebuilt]]
committed = "views/compact/kecapi_trg_func_ff.lib"
built = "build/compact/views-eco/kecapi_trg_func_ff.lib"

[[rebuilt]]
committed = "views/compact/kecapi_trg_shift_ss.lib"
built = "build/compact/views-eco/kecapi_trg_shift_ss.lib"

[[rebuilt]]
committed = "views/compact/kecapi_trg_shift_ff.lib"
built = "build/compact/views-eco/kecapi_trg_shift_ff.lib"
