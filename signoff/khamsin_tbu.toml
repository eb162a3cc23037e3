# khamsin_tbu sign-off configuration
include = ["signoff/khamsin_tbu.limits.toml", "signoff/khamsin_tbu.power.toml"]
design = "designs/khamsin_tbu.json"
patience = 4

[files]
synth = "build/khamsin_tbu/1_synth.v"
odb = "build/khamsin_tbu/6_final.odb"
gds = "build/khamsin_tbu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/khamsin_tbu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khamsin_tbu.shift.sdc"]

[[macro]]
name = "tbu_port"
lef = "build/tbu_port/tbu_port.lef"
gds = "build/tbu_port/6_final.gds"
lib = { slow = "build/tbu_port/tbu_port_slow.lib", typical = "build/tbu_port/tbu_port_typical.lib", fast = "build/tbu_port/tbu_port_fast.lib" }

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

# Reserved bits of the walker port (interface specification, "Walker port")
[[allow]]
what = "constant_output"
names = ["walk_req_data[53]", "walk_req_data[54]", "walk_req_data[55]", "walk_req_data[56]",
  "walk_req_data[57]", "walk_req_data[58]", "walk_req_data[59]", "walk_req_data[60]",
  "walk_req_data[61]", "walk_req_data[62]"]
reason = "bits 62:53 of a walk request are zero in both kinds; an acknowledgment uses bits 7:0 and 63 only"

[[allow]]
what = "unread_input"
names = [
  "walk_fill_data[91]", "walk_fill_data[92]", "walk_fill_data[93]", "walk_fill_data[94]",
  "walk_fill_data[95]", "walk_fill_data[96]", "walk_fill_data[97]", "walk_fill_data[98]",
  "walk_fill_data[99]", "walk_fill_data[100]", "walk_fill_data[101]", "walk_fill_data[102]",
  "walk_fill_data[103]", "walk_fill_data[104]", "walk_fill_data[105]", "walk_fill_data[106]",
  "walk_fill_data[107]", "walk_fill_data[108]", "walk_fill_data[109]", "walk_fill_data[110]",
  "walk_fill_data[111]", "walk_fill_data[112]", "walk_fill_data[113]", "walk_fill_data[114]",
  "walk_fill_data[115]", "walk_fill_data[116]", "walk_fill_data[117]", "walk_fill_data[118]",
  "walk_fill_data[119]", "walk_fill_data[120]", "walk_fill_data[121]", "walk_fill_data[122]",
  "walk_fill_data[123]", "walk_fill_data[124]", "walk_fill_data[125]"]
reason = "bits 125:91 of a walk fill are zero in every kind; the top forwards bits 127:126 and 90:0"

# Outputs of the partition that a tie cell drives (see the partition's own
# constant_output entries). Its timing view gives them a constant function
# and no arc, so the search takes them as asynchronous inputs to the top's
# registers and output ports that carry them on.
[[crossing]]
scheme = "static"
from = ["u_port*.rsp_data[51]", "u_port*.fault_data[68]", "u_port*.miss_data[45]", "u_port*.miss_data[46]"]
reason = "tied inside tbu_port: bit 3 of the fault code (codes 0 to 5 only) and the top two slot bits at MISS_DEPTH 8"

# Scan data in the functional mode, untimed there and ignored by every flop
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan data, which no flop takes while scan_enable is held at 0; scripts/scan_paths.py checks that each scan input reaches only scan-data pins and partition scan_in pins"

# Asynchronous resets, each into its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset of the clk domain, released by u_clk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset of the ring_clk domain, released by u_ring_reset_sync"

# Ring crossing: the handshake levels through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_command_bridge.acknowledge*", "u_command_bridge.busy*", "u_command_bridge.closed*"]
reason = "four-phase request and acknowledge, and the busy and closed levels, each through a tbu_sync"

# Ring crossing: the held command and result, sampled only on a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_command.q*", "u_command_bridge.u_result.q*"]
reason = "held data that changes only before its qualifier rises, captured on the synchronized request or acknowledge"
