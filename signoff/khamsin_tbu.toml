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
