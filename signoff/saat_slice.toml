# Score-at-a-time slice: sign-off configuration
# Design details (crossings, benches, models) are added as the RTL settles.

include = "signoff/saat_slice.limits.toml"
design = "design.json"

[files]
synth = "build/saat_slice/1_synth.v"
odb = "build/saat_slice/9_final.odb"
gds = "build/saat_slice/9_final.gds"

# Functional mode, test controls held low
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/environment.sdc", "constraints/func/ports.sdc", "constraints/func/resets.sdc", "constraints/crossings.sdc"]

# Scan shift, every clock at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/environment.sdc", "constraints/shift/ports.sdc", "constraints/crossings.sdc"]

# Accumulator banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Candidate lists, the kit ships no model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan flops and chains
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement, with the chain ports tied off in the RTL"
