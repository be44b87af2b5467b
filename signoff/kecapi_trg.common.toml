# Kecapi-TRG sign-off settings of every configuration: both layouts of
# release 2.0's design and both layouts of the readout ECO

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
from = ["u_config_cdc.core_reset_copy"]
reason = "flop copy of the synchronized core reset, seen on the APB side through kt_sync"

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

# outputs and inputs that the specification leaves without function
[[allow]]
what = "constant_output"
names = [
  "res_data[305]", "res_data[306]", "res_data[307]", "res_data[308]", "res_data[309]", "res_data[310]",
  "res_data[311]", "res_data[312]", "res_data[313]", "res_data[314]", "res_data[315]", "res_data[316]",
  "res_data[317]", "res_data[318]", "res_data[319]", "res_data[332]", "res_data[333]", "res_data[334]",
  "res_data[335]", "res_data[336]", "res_data[337]", "res_data[338]", "res_data[339]", "res_data[340]",
  "res_data[341]", "res_data[342]", "res_data[343]", "res_data[344]", "res_data[345]", "res_data[346]",
  "res_data[347]", "res_data[348]", "res_data[349]", "res_data[350]", "res_data[351]", "res_data[352]",
  "res_data[353]", "res_data[354]", "res_data[355]", "res_data[356]", "res_data[357]", "res_data[358]",
  "res_data[359]", "res_data[360]", "res_data[361]", "res_data[362]", "res_data[363]", "res_data[364]",
  "res_data[365]", "res_data[366]", "res_data[367]", "res_data[368]", "res_data[369]", "res_data[370]",
  "res_data[371]", "res_data[372]", "res_data[373]", "res_data[374]", "res_data[375]", "res_data[376]",
  "res_data[377]", "res_data[378]", "res_data[379]", "res_data[380]", "res_data[381]", "res_data[382]",
  "res_data[383]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]",
  "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]",
  "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "reserved record fields are 0 and the record valid bit is 1 in every record; APB registers are at most 16 bits wide, so the upper read data is 0"
