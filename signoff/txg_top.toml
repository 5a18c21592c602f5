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
reason = "address, data and response are held from before the request rises until the acknowledge falls, and are taken only once the synchronised request or acknowledge selects them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchroniser in its own domain"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
