# Kecapi-TRG sign-off settings of release 2.3's status crossing ECO, in both layouts

design = "eco/status/design.json"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "trk_data[31]", "trk_data[63]", "trk_data[95]", "trk_data[127]", "trk_data[159]", "trk_data[191]",
  "trk_data[223]", "trk_data[255]",
]
reason = "APB registers are at most 14 bits wide; bit 31 of a track word is ignored by the format"


# The faults act on the RTL patches of releases 2.2 and 2.3, and make
# status-src builds them into the patched copy that eco/status/design.json
# names.

# BX compare of the readout, each fault in the bench and in the unit testbench
[[fault]]
name = "bxmatch_compare_dropped"
patch = "tests/faults/bxmatch_compare_dropped.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_dropped_unit"
patch = "tests/faults/bxmatch_compare_dropped.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit8"
patch = "tests/faults/bxmatch_compare_no_bit8.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit8_unit"
patch = "tests/faults/bxmatch_compare_no_bit8.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit9"
patch = "tests/faults/bxmatch_compare_no_bit9.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit9_unit"
patch = "tests/faults/bxmatch_compare_no_bit9.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit10"
patch = "tests/faults/bxmatch_compare_no_bit10.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit10_unit"
patch = "tests/faults/bxmatch_compare_no_bit10.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit11"
patch = "tests/faults/bxmatch_compare_no_bit11.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit11_unit"
patch = "tests/faults/bxmatch_compare_no_bit11.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "valid bit 1 in the response"

# release 2.0's faults on the patched copy
# the one survivor of the mutant draw, caught by the unit testbench of the crossings
[[fault]]
name = "bxmatch_config_copy_once"
patch = "tests/faults/bxmatch_config_copy_once.patch"
build = "make status-src"
command = "make unit-status/kt_cdc_tb"
says = "copied"

# the clock gates of the event buffer
[[fault]]
name = "bxmatch_slot_gate_no_clear"
patch = "tests/faults/bxmatch_slot_gate_no_clear.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "bxmatch_response_load_late"
patch = "tests/faults/bxmatch_response_load_late.patch"
build = "make status-src"
command = "make unit-status/kt_event_buffer_tb"
says = "misloaded"

# status crossing through the resets, each fault in the bench and in the
# unit testbench of the crossings
[[fault]]
name = "status_clear_core_reset_dropped"
patch = "tests/faults/status_clear_core_reset_dropped.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "status_clear_core_reset_dropped_unit"
patch = "tests/faults/status_clear_core_reset_dropped.patch"
build = "make status-src"
command = "make unit-status/kt_cdc_tb"
says = "status copies"

[[fault]]
name = "status_acknowledge_reset_low"
patch = "tests/faults/status_acknowledge_reset_low.patch"
build = "make status-src"
fails = "bench"

[[fault]]
name = "status_acknowledge_reset_low_unit"
patch = "tests/faults/status_acknowledge_reset_low.patch"
build = "make status-src"
command = "make unit-status/kt_cdc_tb"
says = "did not hold the pair"

# the survivor of release 2.3's mutant draw, caught by the unit testbench of
# the crossings
[[fault]]
name = "status_copy_after_acknowledge"
patch = "tests/faults/status_copy_after_acknowledge.patch"
build = "make status-src"
command = "make unit-status/kt_cdc_tb"
says = "status copies"

# a survivor of release 2.2's second mutant draw, caught by the unit
# testbench of the crossings
[[fault]]
name = "status_snapshot_in_request"
patch = "tests/faults/status_snapshot_in_request.patch"
build = "make status-src"
command = "make unit-status/kt_cdc_tb"
says = "status copy of a holding register that changed"
