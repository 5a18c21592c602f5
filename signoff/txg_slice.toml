include = "signoff/txg_slice.limits.toml"
design = "designs/txg_slice.json"

# The power window: the workload's full-load window, or its idle one (-D window=idle).
[vars]
window = "full"

[files]
synth = "build/txg_slice/1_synth.v"
odb = "build/txg_slice/6_final.odb"
gds = "build/txg_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txg_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# The testbench runs the rest of the chip around this level, with its own macro.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# PORT BUDGETS
# The scan ports take the top's 2.0 ns and 1.0 ns more for the top's own wiring. Every other
# port is registered on both sides of the channel, and the SDC derives its budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.040, 0.612]
output_ns = [-0.040, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The combine clocks its response gate from rr_valid near the root of its tree, so the valid
# bit keeps 150 ps on this side (Specification, Partition port budgets).
[[timing.port]]
name = "rr_valid"
modes = ["func"]
output_ns = [-0.040, 0.712]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# SLICE BENCH
# The chip's bench sees a slice only through the combine, which ignores a response that
# no request asked for, so the slice's own port rules are checked at its ports.
[[extra_bench]]
top = "txg_slice_tb"
files = ["tb/txg_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=reset"]
