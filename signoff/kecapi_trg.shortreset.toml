# Kecapi-TRG sign-off settings of release 2.4's core reset ECO, in both layouts

design = "eco/shortreset/design.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.settle_count"]
reason = "the status crossing's settling after a core reset, bit 4 of the settle count, taken by kt_sync on pclk"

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


# The faults act on the RTL patches of releases 2.2 to 2.4, and make
# shortreset-src builds them into the patched copy that
# eco/shortreset/design.json names.

# BX compare of the readout, each fault in the bench and in the unit testbench
[[fault]]
name = "bxmatch_compare_dropped"
patch = "tests/faults/bxmatch_compare_dropped.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_dropped_unit"
patch = "tests/faults/bxmatch_compare_dropped.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit8"
patch = "tests/faults/bxmatch_compare_no_bit8.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit8_unit"
patch = "tests/faults/bxmatch_compare_no_bit8.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit9"
patch = "tests/faults/bxmatch_compare_no_bit9.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit9_unit"
patch = "tests/faults/bxmatch_compare_no_bit9.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit10"
patch = "tests/faults/bxmatch_compare_no_bit10.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit10_unit"
patch = "tests/faults/bxmatch_compare_no_bit10.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "valid bit 1 in the response"

[[fault]]
name = "bxmatch_compare_no_bit11"
patch = "tests/faults/bxmatch_compare_no_bit11.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_compare_no_bit11_unit"
patch = "tests/faults/bxmatch_compare_no_bit11.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "valid bit 1 in the response"

# release 2.0's faults on the patched copy
# the one survivor of the mutant draw, caught by the unit testbench of the crossings
[[fault]]
name = "bxmatch_config_copy_once"
patch = "tests/faults/bxmatch_config_copy_once.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "copied"

# the clock gates of the event buffer
[[fault]]
name = "bxmatch_slot_gate_no_clear"
patch = "tests/faults/bxmatch_slot_gate_no_clear.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "bxmatch_response_load_late"
patch = "tests/faults/bxmatch_response_load_late.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_event_buffer_tb"
says = "misloaded"

# status crossing through the resets, each fault in the bench and in the
# unit testbench of the crossings (release 2.3's fault of the copies' clear
# acts on a line that release 2.4 replaces, so shortreset_clear_dropped
# below stands in for it)
[[fault]]
name = "status_acknowledge_reset_low"
patch = "tests/faults/status_acknowledge_reset_low.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "status_acknowledge_reset_low_unit"
patch = "tests/faults/status_acknowledge_reset_low.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "did not hold the pair"

# the survivor of release 2.3's mutant draw, caught by the unit testbench of
# the crossings
[[fault]]
name = "status_copy_after_acknowledge"
patch = "tests/faults/status_copy_after_acknowledge.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "status copies"

# a survivor of release 2.2's second mutant draw, caught by the unit
# testbench of the crossings
[[fault]]
name = "status_snapshot_in_request"
patch = "tests/faults/status_snapshot_in_request.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "status copy of a holding register that changed"

# release 2.4's settling synchronizer, each fault in the bench and in the
# unit testbench of the crossings
[[fault]]
name = "shortreset_clear_dropped"
patch = "tests/faults/shortreset_clear_dropped.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "shortreset_clear_dropped_unit"
patch = "tests/faults/shortreset_clear_dropped.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "status copies"

[[fault]]
name = "shortreset_settling_reset_only"
patch = "tests/faults/shortreset_settling_reset_only.patch"
build = "make shortreset-src"
fails = "bench"

[[fault]]
name = "shortreset_settling_reset_only_unit"
patch = "tests/faults/shortreset_settling_reset_only.patch"
build = "make shortreset-src"
command = "make unit-shortreset/kt_cdc_tb"
says = "did not hold the pair"
