# Kecapi-TRG sign-off configuration of release 2.4 on the compact derivative
# (make LAYOUT=compact)
#
# Release 2.4 gives the status crossing its own synchronizer of settling
# after a core reset, on release 2.3's final database, by a metal-only ECO
# (flow/shortreset) on two spare flops. The design is the patched copy of
# the sources that make shortreset-src writes.

include = ["signoff/kecapi_trg_compact.limits.toml", "signoff/kecapi_trg.common.toml", "signoff/kecapi_trg.shortreset.toml"]

[files]
synth = "build/shortreset/synth/kecapi_trg.v"
def = "build/compact/flow/results/asap7/kecapi_trg/shortreset/6_final.def"
gds = "build/compact/flow/results/asap7/kecapi_trg/shortreset/6_final.gds"

# Only wires may change: every cell of the derivative's final layout, fill
# included, keeps its master and place, and the ports, pins and outline stay.
[frozen]
start = "build/compact/flow/results/asap7/kecapi_trg/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "releases 2.2 to 2.4 are metal-only changes of the derivative's routed layout"

# Power of the workload at TT, release 2.0's own goal, which the derivative keeps
[[goal]]
figure = "power_mw"
max = 35.0

# committed hand-off views of release 2.4, equal to the ones that
# make shortreset-views LAYOUT=compact builds; the LEF is the derivative's
[[rebuilt]]
committed = "views/compact/shortreset/kecapi_trg.lef"
built = "build/compact/views-shortreset/kecapi_trg.lef"

[[rebuilt]]
committed = "views/compact/shortreset/kecapi_trg_func_ss.lib"
built = "build/compact/views-shortreset/kecapi_trg_func_ss.lib"

[[rebuilt]]
committed = "views/compact/shortreset/kecapi_trg_func_ff.lib"
built = "build/compact/views-shortreset/kecapi_trg_func_ff.lib"

[[rebuilt]]
committed = "views/compact/shortreset/kecapi_trg_shift_ss.lib"
built = "build/compact/views-shortreset/kecapi_trg_shift_ss.lib"

[[rebuilt]]
committed = "views/compact/shortreset/kecapi_trg_shift_ff.lib"
built = "build/compact/views-shortreset/kecapi_trg_shift_ff.lib"
