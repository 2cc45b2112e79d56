# Ajloun-HDR implementation, shared by the speed grades
# Each grade's configuration includes its own locked limits and this file. It names its level (the build
# folder) as grade and the folder of its released views as views under [vars], and gives its modes, which
# pass GRADE to the constraints (constraints/grade.sdc).

patience = 4

[files]
synth = "build/$grade/1_synth.v"
odb = "build/$grade/6_final.odb"
gds = "build/$grade/6_final.gds"

# SRAM macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q"]
reason = "the access request enters the core domain through u_register_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack_q"]
reason = "the core acknowledge enters the configuration domain through u_register_port.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.irq_q"]
reason = "the registered interrupt level enters the configuration domain through u_register_port.u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write_q", "u_register_port.held_address_q", "u_register_port.held_wdata_q"]
reason = "loaded when a request starts and held until the core has dropped its acknowledge; the core captures them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_q", "u_register_port.error_q"]
reason = "loaded with the core acknowledge and held until the request falls; the configuration side takes them once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each cleared into its own reset_sync and released on that domain's clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added in placement, and scan_en is 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the cfg_clk head and the clk flops of scan chain 15"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a writable bit above 11, and bits not listed ignore writes"

# Committed hand-off views
[[rebuilt]]
committed = "$views/ajloun_hdr.lef"
built = "build/$grade/views/ajloun_hdr.lef"

[[rebuilt]]
committed = "$views/ajloun_hdr_SS.lib"
built = "build/$grade/views/ajloun_hdr_SS.lib"

[[rebuilt]]
committed = "$views/ajloun_hdr_FF.lib"
built = "build/$grade/views/ajloun_hdr_FF.lib"
