include = "signoff/txg_top.limits.toml"
design = "design.json"
patience = 3

# The power window: the workload's full-load window, or its idle one (-D window=idle).
[vars]
window = "full"

[files]
synth = "build/txg_top/1_synth.v"
odb = "build/txg_top/6_final.odb"
gds = "build/txg_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# The partitions' views are written from their routed databases, so they exist only once
# each partition has been routed.
[[macro]]
name = "txg_slice"
lef = "build/txg_slice/txg_slice.lef"
gds = "build/txg_slice/6_final.gds"
lib = { slow = "build/txg_slice/txg_slice_slow.lib", typical = "build/txg_slice/txg_slice_typical.lib", fast = "build/txg_slice/txg_slice_fast.lib" }

[[macro]]
name = "txg_combine"
lef = "build/txg_combine/txg_combine.lef"
gds = "build/txg_combine/6_final.gds"
lib = { slow = "build/txg_combine/txg_combine_slow.lib", typical = "build/txg_combine/txg_combine_typical.lib", fast = "build/txg_combine/txg_combine_fast.lib" }

# PORT LIMITS BEYOND THE SPECIFICATION'S
# Functional ports keep their budgets in shift mode, scan_out keeps the north edge's budget in
# functional mode, and the clock, reset and scan enable pins get the same driver as every
# other pin.
[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cr_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "The APB slave starts each transfer at the first pclk edge with apb_sel high and samples address, data and strobes there, as the interface specification's access rules state. An APB4 master holds them until apb_ready, which never rises in the setup phase, so the enable carries nothing that the slave needs."

[[allow]]
what = "unread_input"
names = ["apb_strb[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
         "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]",
         "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]",
         "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "The only writable fields are CTRL[1:0] and ERROR[2:0], both in byte 0, so only apb_strb[0] and apb_wdata[2:0] reach a register. The interface specification's register table gives every other bit as unused, read as 0 and ignored when written."

[[allow]]
what = "unread_input"
names = ["desc_data[71]"]
reason = "Descriptor bit 71 is reserved and ignored, as the interface specification's descriptor table gives it."

# CROSSINGS
# Register names are those of the synthesized netlist, where each flop is named after the
# net it drives and carries its cell kind after a dollar sign.
[[crossing]]
scheme = "synchroniser"
from = ["*request$*", "*acknowledge$*"]
reason = "the four-phase APB request and acknowledge, each into a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "qualified"
from = ["*request_write$*", "*request_addr*", "*request_wdata*", "*request_strb*", "*response_rdata*", "*response_error$*"]
reason = "the address and data are loaded at the pclk edge at which the request rises, and the response at the clk edge at which the acknowledge rises; each holds until the acknowledge falls, also through a reset of either domain, and is taken only once the synchronised request or acknowledge selects it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchroniser in its own domain"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
