# khamsin_tbu sign-off configuration
include = "signoff/khamsin_tbu.limits.toml"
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

# Bumps at (25 + 50i, 25 + 50j) um, VDD at (25, 25) and the rails alternating
# as a checkerboard. Each bump feeds the M9 straps of its rail that run
# under its 16 um pad, at three points along each strap.
[power]
sources.VDD = [
  ["M9", 18.040, 19.0], ["M9", 18.040, 25.0], ["M9", 18.040, 31.0], ["M9", 28.040, 19.0],
  ["M9", 28.040, 25.0], ["M9", 28.040, 31.0], ["M9", 18.040, 119.0], ["M9", 18.040, 125.0],
  ["M9", 18.040, 131.0], ["M9", 28.040, 119.0], ["M9", 28.040, 125.0], ["M9", 28.040, 131.0],
  ["M9", 18.040, 219.0], ["M9", 18.040, 225.0], ["M9", 18.040, 231.0], ["M9", 28.040, 219.0],
  ["M9", 28.040, 225.0], ["M9", 28.040, 231.0], ["M9", 68.040, 69.0], ["M9", 68.040, 75.0],
  ["M9", 68.040, 81.0], ["M9", 78.040, 69.0], ["M9", 78.040, 75.0], ["M9", 78.040, 81.0],
  ["M9", 68.040, 169.0], ["M9", 68.040, 175.0], ["M9", 68.040, 181.0], ["M9", 78.040, 169.0],
  ["M9", 78.040, 175.0], ["M9", 78.040, 181.0], ["M9", 68.040, 269.0], ["M9", 68.040, 275.0],
  ["M9", 68.040, 281.0], ["M9", 78.040, 269.0], ["M9", 78.040, 275.0], ["M9", 78.040, 281.0],
  ["M9", 118.040, 19.0], ["M9", 118.040, 25.0], ["M9", 118.040, 31.0], ["M9", 128.040, 19.0],
  ["M9", 128.040, 25.0], ["M9", 128.040, 31.0], ["M9", 118.040, 119.0], ["M9", 118.040, 125.0],
  ["M9", 118.040, 131.0], ["M9", 128.040, 119.0], ["M9", 128.040, 125.0], ["M9", 128.040, 131.0],
  ["M9", 118.040, 219.0], ["M9", 118.040, 225.0], ["M9", 118.040, 231.0], ["M9", 128.040, 219.0],
  ["M9", 128.040, 225.0], ["M9", 128.040, 231.0], ["M9", 168.040, 69.0], ["M9", 168.040, 75.0],
  ["M9", 168.040, 81.0], ["M9", 178.040, 69.0], ["M9", 178.040, 75.0], ["M9", 178.040, 81.0],
  ["M9", 168.040, 169.0], ["M9", 168.040, 175.0], ["M9", 168.040, 181.0], ["M9", 178.040, 169.0],
  ["M9", 178.040, 175.0], ["M9", 178.040, 181.0], ["M9", 168.040, 269.0], ["M9", 168.040, 275.0],
  ["M9", 168.040, 281.0], ["M9", 178.040, 269.0], ["M9", 178.040, 275.0], ["M9", 178.040, 281.0],
  ["M9", 218.040, 19.0], ["M9", 218.040, 25.0], ["M9", 218.040, 31.0], ["M9", 228.040, 19.0],
  ["M9", 228.040, 25.0], ["M9", 228.040, 31.0], ["M9", 218.040, 119.0], ["M9", 218.040, 125.0],
  ["M9", 218.040, 131.0], ["M9", 228.040, 119.0], ["M9", 228.040, 125.0], ["M9", 228.040, 131.0],
  ["M9", 218.040, 219.0], ["M9", 218.040, 225.0], ["M9", 218.040, 231.0], ["M9", 228.040, 219.0],
  ["M9", 228.040, 225.0], ["M9", 228.040, 231.0], ["M9", 268.040, 69.0], ["M9", 268.040, 75.0],
  ["M9", 268.040, 81.0], ["M9", 278.040, 69.0], ["M9", 278.040, 75.0], ["M9", 278.040, 81.0],
  ["M9", 268.040, 169.0], ["M9", 268.040, 175.0], ["M9", 268.040, 181.0], ["M9", 278.040, 169.0],
  ["M9", 278.040, 175.0], ["M9", 278.040, 181.0], ["M9", 268.040, 269.0], ["M9", 268.040, 275.0],
  ["M9", 268.040, 281.0], ["M9", 278.040, 269.0], ["M9", 278.040, 275.0], ["M9", 278.040, 281.0],
  ["M9", 318.040, 19.0], ["M9", 318.040, 25.0], ["M9", 318.040, 31.0], ["M9", 328.040, 19.0],
  ["M9", 328.040, 25.0], ["M9", 328.040, 31.0], ["M9", 318.040, 119.0], ["M9", 318.040, 125.0],
  ["M9", 318.040, 131.0], ["M9", 328.040, 119.0], ["M9", 328.040, 125.0], ["M9", 328.040, 131.0],
  ["M9", 318.040, 219.0], ["M9", 318.040, 225.0], ["M9", 318.040, 231.0], ["M9", 328.040, 219.0],
  ["M9", 328.040, 225.0], ["M9", 328.040, 231.0], ["M9", 368.040, 69.0], ["M9", 368.040, 75.0],
  ["M9", 368.040, 81.0], ["M9", 378.040, 69.0], ["M9", 378.040, 75.0], ["M9", 378.040, 81.0],
  ["M9", 368.040, 169.0], ["M9", 368.040, 175.0], ["M9", 368.040, 181.0], ["M9", 378.040, 169.0],
  ["M9", 378.040, 175.0], ["M9", 378.040, 181.0], ["M9", 368.040, 269.0], ["M9", 368.040, 275.0],
  ["M9", 368.040, 281.0], ["M9", 378.040, 269.0], ["M9", 378.040, 275.0], ["M9", 378.040, 281.0],
  ["M9", 418.040, 19.0], ["M9", 418.040, 25.0], ["M9", 418.040, 31.0], ["M9", 428.040, 19.0],
  ["M9", 428.040, 25.0], ["M9", 428.040, 31.0], ["M9", 418.040, 119.0], ["M9", 418.040, 125.0],
  ["M9", 418.040, 131.0], ["M9", 428.040, 119.0], ["M9", 428.040, 125.0], ["M9", 428.040, 131.0],
  ["M9", 418.040, 219.0], ["M9", 418.040, 225.0], ["M9", 418.040, 231.0], ["M9", 428.040, 219.0],
  ["M9", 428.040, 225.0], ["M9", 428.040, 231.0], ["M9", 468.040, 69.0], ["M9", 468.040, 75.0],
  ["M9", 468.040, 81.0], ["M9", 478.040, 69.0], ["M9", 478.040, 75.0], ["M9", 478.040, 81.0],
  ["M9", 468.040, 169.0], ["M9", 468.040, 175.0], ["M9", 468.040, 181.0], ["M9", 478.040, 169.0],
  ["M9", 478.040, 175.0], ["M9", 478.040, 181.0], ["M9", 468.040, 269.0], ["M9", 468.040, 275.0],
  ["M9", 468.040, 281.0], ["M9", 478.040, 269.0], ["M9", 478.040, 275.0], ["M9", 478.040, 281.0],
  ["M9", 518.040, 19.0], ["M9", 518.040, 25.0], ["M9", 518.040, 31.0], ["M9", 528.040, 19.0],
  ["M9", 528.040, 25.0], ["M9", 528.040, 31.0], ["M9", 518.040, 119.0], ["M9", 518.040, 125.0],
  ["M9", 518.040, 131.0], ["M9", 528.040, 119.0], ["M9", 528.040, 125.0], ["M9", 528.040, 131.0],
  ["M9", 518.040, 219.0], ["M9", 518.040, 225.0], ["M9", 518.040, 231.0], ["M9", 528.040, 219.0],
  ["M9", 528.040, 225.0], ["M9", 528.040, 231.0],
]
sources.VSS = [
  ["M9", 23.040, 69.0], ["M9", 23.040, 75.0], ["M9", 23.040, 81.0], ["M9", 23.040, 169.0],
  ["M9", 23.040, 175.0], ["M9", 23.040, 181.0], ["M9", 23.040, 269.0], ["M9", 23.040, 275.0],
  ["M9", 23.040, 281.0], ["M9", 73.040, 19.0], ["M9", 73.040, 25.0], ["M9", 73.040, 31.0],
  ["M9", 73.040, 119.0], ["M9", 73.040, 125.0], ["M9", 73.040, 131.0], ["M9", 73.040, 219.0],
  ["M9", 73.040, 225.0], ["M9", 73.040, 231.0], ["M9", 123.040, 69.0], ["M9", 123.040, 75.0],
  ["M9", 123.040, 81.0], ["M9", 123.040, 169.0], ["M9", 123.040, 175.0], ["M9", 123.040, 181.0],
  ["M9", 123.040, 269.0], ["M9", 123.040, 275.0], ["M9", 123.040, 281.0], ["M9", 173.040, 19.0],
  ["M9", 173.040, 25.0], ["M9", 173.040, 31.0], ["M9", 173.040, 119.0], ["M9", 173.040, 125.0],
  ["M9", 173.040, 131.0], ["M9", 173.040, 219.0], ["M9", 173.040, 225.0], ["M9", 173.040, 231.0],
  ["M9", 223.040, 69.0], ["M9", 223.040, 75.0], ["M9", 223.040, 81.0], ["M9", 223.040, 169.0],
  ["M9", 223.040, 175.0], ["M9", 223.040, 181.0], ["M9", 223.040, 269.0], ["M9", 223.040, 275.0],
  ["M9", 223.040, 281.0], ["M9", 273.040, 19.0], ["M9", 273.040, 25.0], ["M9", 273.040, 31.0],
  ["M9", 273.040, 119.0], ["M9", 273.040, 125.0], ["M9", 273.040, 131.0], ["M9", 273.040, 219.0],
  ["M9", 273.040, 225.0], ["M9", 273.040, 231.0], ["M9", 323.040, 69.0], ["M9", 323.040, 75.0],
  ["M9", 323.040, 81.0], ["M9", 323.040, 169.0], ["M9", 323.040, 175.0], ["M9", 323.040, 181.0],
  ["M9", 323.040, 269.0], ["M9", 323.040, 275.0], ["M9", 323.040, 281.0], ["M9", 373.040, 19.0],
  ["M9", 373.040, 25.0], ["M9", 373.040, 31.0], ["M9", 373.040, 119.0], ["M9", 373.040, 125.0],
  ["M9", 373.040, 131.0], ["M9", 373.040, 219.0], ["M9", 373.040, 225.0], ["M9", 373.040, 231.0],
  ["M9", 423.040, 69.0], ["M9", 423.040, 75.0], ["M9", 423.040, 81.0], ["M9", 423.040, 169.0],
  ["M9", 423.040, 175.0], ["M9", 423.040, 181.0], ["M9", 423.040, 269.0], ["M9", 423.040, 275.0],
  ["M9", 423.040, 281.0], ["M9", 473.040, 19.0], ["M9", 473.040, 25.0], ["M9", 473.040, 31.0],
  ["M9", 473.040, 119.0], ["M9", 473.040, 125.0], ["M9", 473.040, 131.0], ["M9", 473.040, 219.0],
  ["M9", 473.040, 225.0], ["M9", 473.040, 231.0], ["M9", 523.040, 69.0], ["M9", 523.040, 75.0],
  ["M9", 523.040, 81.0], ["M9", 523.040, 169.0], ["M9", 523.040, 175.0], ["M9", 523.040, 181.0],
  ["M9", 523.040, 269.0], ["M9", 523.040, 275.0], ["M9", 523.040, 281.0],
]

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
