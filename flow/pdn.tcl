# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the block pins on M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The rails reach the mesh through M5 straps, which also cross the SRAM pins.
# A grid with M5 over the SRAMs alone, the rails stacked straight to M9, could
# not be built (PDN-0179), and its via columns would close M3 to M7 under
# every M9 strap.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
# Four rows of cuts keep the via stacks on M6 and M7 small. The V6 and V8
# arrays get the pitch that the kit's spacing rules need.
add_pdn_connect -grid core_grid -layers {M5 M8} -max_rows 4 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM pins
# The SRAM supply pins are M4 bars along the macro, which the core M5 straps
# cross.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x64
add_pdn_connect -grid sram_grid -layers {M4 M5}
