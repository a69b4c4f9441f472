# Score-at-a-time slice, metal-only ECO 2: sign-off configuration

include = "signoff/saat_slice_eco2.limits.toml"
design = "build/saat_slice_eco2/src/design.json"

[files]
synth = "build/saat_slice_eco2/1_synth.v"
odb = "build/saat_slice_eco2/9_final.odb"
gds = "build/saat_slice_eco2/9_final.gds"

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

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session and never changed while a clock runs"

# Reserved and unused port bits
[[allow]]
what = "constant_output"
names = ["result_data[50]", "result_data[51]", "result_data[52]", "result_data[53]", "result_data[54]", "result_data[55]"]
reason = "bits 55 to 50 are zero in both the candidate and the trailer beat (interface, Results)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "only word accesses are defined, so address bits 1 and 0 are ignored; the slave registers its answer from the setup phase and ends the access with apb_pready, so it needs no access-phase strobe"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the block has a writable bit above bit 3 (CONTROL bit 0, SHIFT bits 3 to 0)"

# Metal only: release 2.0's cells, places, fill, clock tree and pins stay
[frozen]
start = "build/saat_slice/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
