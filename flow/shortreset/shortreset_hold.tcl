# Release 2.4 stage 2: hold at FF after the patch, with spare cells alone
#
# The patch adds two pclk flops with their shift paths and moves the status
# clear to the second one, so the endpoints are the second flop's D, both
# flops' SI, the scan input after them and the 32 copies. A round measures
# hold at FF on the sign-off extraction, as release 2.3's hold stage does,
# and puts the nearest free spare buffer or inverter pair in front of every
# endpoint under 11 ps. Rounds go on, up to four, while an endpoint is short.

source [file join [file dirname [info script]] ../eco/eco_load.tcl]
source [file join [file dirname [info script]] ../bxmatch/bxmatch_spares.tcl]
source [file join [file dirname [info script]] ../status/hold_rounds.tcl]

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set hold_enough 11.0

bxmatch_read $start fast
eco_extract
set block [ord::get_db_block]
set before [eco_snapshot]

set pins [flop_d_pins shortreset {^u_status_cdc\.(record_count_apb|drop_count_apb)} 32 "copy flops"]
foreach name {shortreset_settling_first shortreset_settling_apb_n} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shortreset hold: net $name is missing"
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$name eq "shortreset_settling_first"} {
        set first [$iterm getInst]
      }
    } elseif {$pin in {D SI}} {
      lappend pins [[$iterm getInst] getName]/$pin
    }
  }
}
# The first flop's D comes from clk, where the crossing has a max delay alone.
lappend pins [$first getName]/SI
puts "shortreset hold: [llength $pins] endpoints"

hold_rounds shortreset $pins $hold_enough

eco_changes $before "shortreset hold"
spare_report
spare_keep
write_db $out
