# Kecapi-TRG sign-off configuration of release 2.3 on the compact derivative
# (make LAYOUT=compact)
#
# Release 2.3 repairs the status crossing on release 2.2's final database by
# a metal-only ECO (flow/status) that wires spare cells alone. The design is
# the patched copy of the sources that make status-src writes.

include = ["signoff/kecapi_trg_compact.limits.toml", "signoff/kecapi_trg.common.toml", "signoff/kecapi_trg.status.toml"]

[files]
synth = "build/status/synth/kecapi_trg.v"
def = "build/compact/flow/results/asap7/kecapi_trg/status/6_final.def"
gds = "build/compact/flow/results/asap7/kecapi_trg/status/6_final.gds"

# Only wires may change: every cell of the derivative's final layout, fill
# included, keeps its master and place, and the ports, pins and outline stay.
[frozen]
start = "build/compact/flow/results/asap7/kecapi_trg/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "releases 2.2 and 2.3 are metal-only changes of the derivative's routed layout"

# Power of the workload at TT, release 2.0's own goal, which the derivative keeps
[[goal]]
figure = "power_mw"
max = 35.0

# committed hand-off views of release 2.3, equal to the ones that
# make status-views LAYOUT=compact builds; the LEF is the derivative's
[[rebuilt]]
committed = "views/compact/status/kecapi_trg.lef"
built = "build/compact/views-status/kecapi_trg.lef"

[[rebuilt]]
committed = "views/compact/status/kecapi_trg_func_ss.lib"
built = "build/compact/views-status/kecapi_trg_func_ss.lib"

[[rebuilt]]
committed = "views/compact/status/kecapi_trg_func_ff.lib"
built = "build/compact/views-status/kecapi_trg_func_ff.lib"

[[rebuilt]]
committed = "views/compact/status/kecapi_trg_shift_ss.lib"
built = "build/compact/views-status/kecapi_trg_shift_ss.lib"

[[rebuilt]]
committed = "views/compact/status/kecapi_trg_shift_ff.lib"
built = "build/compact/views-status/kecapi_trg_shift_ff.lib"
