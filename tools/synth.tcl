# Synthesis of kecapi_trg at the slow corner with gatesyn

set top kecapi_trg
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# libraries
# LVT comes first and sets the units. The SRAM view is in ns, so it goes last.
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# wires as the flow will see them
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# cells
# Every flop must have a scan twin (DFFHQNx1 and x2 become SDFH), so the
# Q-output and falling-edge flops and the latches are barred, and flops stay
# LVT. Scan flops are swapped in after the floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
}

# registers
# Keep every register of the RTL under its own name and polarity, so that
# the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# LANES stays at the RTL default unless the build asks for another count.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate whose enable turns out constant would be dropped, so every
# kt_clock_gate cell stays as written.
set_dont_touch [get_cells -hierarchical *.u_icg]
# Each REVISION bit keeps its tie cell and the spare tie cell of the other
# value beside it (kt_revision_bit), for a metal-only change of the value.
set_dont_touch [get_cells -hierarchical *.u_bit.*.u_tie]
set_dont_touch [get_cells -hierarchical *.u_bit.*.u_other]

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/$top.registers.tsv
write_netlist $out_dir/$top.v
file copy -force $::env(SYNTH_SDC) $out_dir/$top.sdc
