include = "signoff/txg_combine.limits.toml"
design = "designs/txg_combine.json"

# The power window: the workload's full-load window, or its idle one (-D window=idle).
[vars]
window = "full"

[files]
synth = "build/txg_combine/1_synth.v"
odb = "build/txg_combine/6_final.odb"
gds = "build/txg_combine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txg_combine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_combine.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# The testbench runs the rest of the chip around this level, with its own macro.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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

# rr{i}_valid enables its response register's clock gate, which is clocked near the root of
# the tree, so it leaves 150 ps to the slice and 100 ps to the hop (Specification, Partition
# port budgets). The other inputs take the common 612 ps.
[[timing.port]]
name = "*"
input_ns = [0.040, 0.250]
output_ns = [-0.040, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.040, 0.612]

[[timing.port]]
name = "pc*"
input_ns = [0.040, 0.612]

[[timing.port]]
name = "rr*_data*"
input_ns = [0.040, 0.612]

[[timing.port]]
name = "jf_*"
input_ns = [0.040, 0.612]

[[timing.port]]
name = "tw_*"
input_ns = [0.040, 0.612]

[[timing.port]]
name = "ob_credit"
input_ns = [0.040, 0.612]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# UNREAD INPUTS
# The job-field port carries the whole job record. The combine derives the segment count and
# the last length itself, takes the first line from the low nine bits of the first sequence
# number, and the header offsets are even (Specification, Combine ports).
[[allow]]
what = "unread_input"
names = ["jf_seg_count", "jf_last_len", "jf_first_seq[9]", "jf_first_seq[10]", "jf_first_seq[11]",
  "jf_first_seq[12]", "jf_first_seq[13]", "jf_first_seq[14]", "jf_first_seq[15]", "jf_l3_off[0]",
  "jf_l4_off[0]"]
reason = "fields of the job record that the combine does not need: it derives the segment count and the last length, uses first_seq[8:0] as the first line, and the L3 and L4 offsets are even"
