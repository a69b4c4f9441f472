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

# Register bridge handshake, APB to core and back
[[crossing]]
scheme = "synchroniser"
from = ["bridge_req", "bridge_ack", "core_rst_flag"]
reason = "request, acknowledge and the core's reset flag of the four-phase register bridge, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["bridge_addr", "bridge_wdata", "bridge_write"]
reason = "held without change while the request is high, and read by the core only once its synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["bridge_rdata"]
reason = "held without change while the acknowledge is high, and captured on the APB side only once the synchronised acknowledge is seen"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by the reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers so that the tester drives each domain's reset directly"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session and never changed while a clock runs"
