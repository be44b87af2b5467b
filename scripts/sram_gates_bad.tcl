# Bad layout for the SRAM clock gate check: SRAM 0's clock pin moved from
# its gate's output to the net that clocks the gate, as the clock tree
# scripts of release 1.2 would have left it

source [file join [file dirname [info script]] timing_load.tcl]
read_layout [setting CHECK_DEF]
set block [ord::get_db_block]

set sram [[$block findInst u_event_buffer.u_sram0.u_ram] findITerm clk]
set gate [$block findInst u_event_buffer.u_sram0.u_clock_gate.u_icg]
set feed [[$gate findITerm CLK] getNet]
$sram disconnect
$sram connect $feed
write_def $::env(BAD_DEF)
