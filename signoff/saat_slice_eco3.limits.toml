# Score-at-a-time slice, metal-only ECO 3: sign-off limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 0.8

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift in every domain
[[timing.clock]]
name = ["clk", "ring_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Postings, north edge
[[timing.port]]
name = ["post_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Results, south edge
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Neighbour's ring, west to east
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_postings_per_kcycle"
min = 4000

# Outline at RTL freeze
# 52% utilization of the frozen design after scan stitching (standard cells 9,248 um2,
# taps 252 um2, macros 14,348 um2) gives a 3:2 core of 262.28 x 174.86 um, in a die of
# 266.60 x 179.18 um (47,768 um2) with the 2.16 um pin margin. The bounds allow row and
# site rounding only.
[[goal]]
figure = "die_area_um2"
min = 47300
max = 47800
