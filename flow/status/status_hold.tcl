# Release 2.3 stage 2: hold at FF after the patch, with spare cells alone
#
# The patch adds a gate in front of the acknowledge and moves two pins of
# the copies' enable logic, all on pclk, so no hold loss is expected. A round
# measures hold at FF on the sign-off extraction in an OpenROAD session of
# the own timing checks, as release 2.2's hold stage does, and puts the
# nearest free spare buffer or inverter pair in front of every endpoint
# under 11 ps. Rounds go on, up to four, while an endpoint is short.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] ../bxmatch/bxmatch_spares.tcl]
source [file join [file dirname [info script]] ../status/hold_rounds.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_enough 11.0

bxmatch_read $start fast
eco_extract
set before [eco_snapshot]

set pins [flop_d_pins status {^u_status_cdc\.(acknowledge|record_count_apb|drop_count_apb)} 33 \
  "acknowledge and copy flops"]

hold_rounds status $pins $hold_enough

eco_changes $before "status hold"
spare_report
spare_keep
write_db $out
