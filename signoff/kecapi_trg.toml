# Kecapi-TRG sign-off configuration, following the implementation

include = "signoff/kecapi_trg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kecapi_trg.v"
def = "build/flow/results/asap7/kecapi_trg/base/6_final.def"
gds = "build/flow/results/asap7/kecapi_trg/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kecapi_trg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kecapi_trg_shift.sdc"]

# event buffer SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and the sixteen chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request"]
reason = "configuration request from the APB side, taken by kt_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.cfg_valid"]
reason = "configuration acknowledge and the core's configuration flag, taken by kt_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.request"]
reason = "status snapshot request from the core, taken by kt_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.acknowledge"]
reason = "status acknowledge from the APB side, taken by kt_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_hold"]
reason = "the synchronized core reset, seen on the APB side through kt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow"]
reason = "configuration shadow, held while the request is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.record_hold", "u_status_cdc.drop_hold"]
reason = "status snapshot, held while the request is high and copied on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each released through kt_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the raw reset ports bypass the synchronizers and the tester holds them steady while the chains shift"
