# Bad layout for the SRAM clock gate check: SRAM 0's clock pin moved from
# its gate's output to the net that clocks the gate, as the clock tree
# scripts of release 1.2 would have left it

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set sram [[$block findInst u_event_buffer.u_sram0.u_ram] findITerm clk]
set gate [$block findInst u_event_buffer.u_sram0.u_clock_gate.u_icg]
set feed [[$gate findITerm CLK] getNet]
$sram disconnect
$sram connect $feed
write_def $::env(BAD_DEF)
