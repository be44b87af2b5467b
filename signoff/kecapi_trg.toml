# Kecapi-TRG sign-off configuration of the base layout, the layout of
# release 1.0, from synthesis to GDS

include = ["signoff/kecapi_trg.limits.toml", "signoff/kecapi_trg.common.toml"]

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/flow/results/asap7/kecapi_trg/base/6_final.def"
gds = "build/flow/results/asap7/kecapi_trg/base/6_final.gds"

# The views committed in views/ are those of release 1.1, which the ECO
# configuration (kecapi_trg_eco.toml) builds and compares. This layout's
# views are built by make views into build/views and compared with nothing.
