# fbist: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"

# 25,400 cells planned after the first synthesis; the ceiling allows for synthesis settings
cells = 51000

# aclk is the core clock divided by two, with its edges on clk's
related_clocks = [["clk", "aclk"]]

[limits]
# static drop within 2% per rail at 1.25 times the peak workload's power;
# the drop scales with current, so 2% / 1.25 at the workload's own power
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5; the grid ends on TopMetal1, since TopMetal2 is the chip's
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# AXI clock, core clock divided by two
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# flash banks: read data in 3.5 ns, address, command and program data out 3.9 ns
[[timing.port]]
name = ["flash*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

# fuse controller port
[[timing.port]]
name = ["fuse_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# AXI4-Lite slave, timed on aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# an all-bank read element compares 512 data bits every cycle
[[goal]]
figure = "bench_compare_bits_per_cycle"
min = 512

# 58.88 Gb/s at the signed-off core period
[[goal]]
figure = "compare_gbps"
value = "bench_compare_bits_per_cycle / period_ns"
min = 58.88

# frozen outline: 2412.96 x 1508.22 um, a 1.6:1 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3635000
max = 3645000
