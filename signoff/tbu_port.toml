# tbu_port sign-off configuration
include = "signoff/tbu_port.limits.toml"
design = "designs/tbu_port.json"

[files]
synth = "build/tbu_port/1_synth.v"
odb = "build/tbu_port/6_final.odb"
gds = "build/tbu_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tbu_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_port.shift.sdc"]

# Port budgets of the partition: req and rsp have 150 ps of top wire on top of the 425 ps budget
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ports facing the column node, within 60 um
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL declares the ports and ties scan_out low"

# Activity of the steady window of the power-virus run
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Field bits that the specification fixes at zero
[[allow]]
what = "constant_output"
names = ["rsp_data[51]", "fault_data[68]"]
reason = "bit 3 of the fault code: only codes 0 to 5 are defined"

[[allow]]
what = "constant_output"
names = ["miss_data[45]", "miss_data[46]"]
reason = "the slot field is five bits wide for any MISS_DEPTH up to 32; at MISS_DEPTH 8 its top two bits are zero"

[[allow]]
what = "unread_input"
names = ["dn_data[91]", "dn_data[92]"]
reason = "bits between the fill fields and the operation code, zero in every message"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the scan interface; the partition has no reset synchronizer or test point for it to bypass"
