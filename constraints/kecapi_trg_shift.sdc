# Kecapi-TRG scan shift mode, in ps and fF

# clocks
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# In shift mode every flop takes its scan input, every clock gate is held
# open by its test enable, and the raw reset ports bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
# The hand-off timing views are written with ::views_without_driver set,
# because the model would count this driver into every arc from clk.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {res_valid res_data[*]}]
set_load 5 [get_ports {rdo_req_ready rdo_rsp_valid rdo_rsp_last rdo_rsp_data[*]}]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 5 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core ports and chains 0 to 14 on clk, 40% of the shift period
set core_inputs [get_ports {
  trk_valid trk_sof trk_data[*] vtx_valid vtx_z0[*] jet_valid jet_sof jet_data[*]
  rdo_req_valid rdo_req_bx[*] rdo_rsp_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
  res_valid res_data[*]
  rdo_req_ready rdo_rsp_valid rdo_rsp_last rdo_rsp_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4000 $core_outputs

# APB ports and chain 15 on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs

# resets
# rst_n and presetn stay asynchronous in shift mode, where they reach the
# control flops straight through the bypass. Bound them as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous reset inputs, as explained above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# The chains never mix clocks, so only the functional crossings remain, and
# they keep the functional bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Status words and the core reset travel the other way under the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the unrelated clocks means nothing for a synchronized crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked on the way back either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
