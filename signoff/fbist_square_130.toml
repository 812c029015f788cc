# signoff/fbist_130.toml for the square derivative: only the name, [files] and the power sources
# differ.
include = "signoff/fbist.limits.toml"
name = "fbist-square-130"
design = "design.json"
# a flat block of 36,000 placed cells and 13 SRAMs
patience = 3

# The layout stage to judge. make signoff's hold round times the routed database first
# (-D layout=6_route, slack alone), so that the last repair works on sign-off's own parasitics.
[vars]
layout = "7_final"

# the main layout's netlist, placed and routed in the square outline
[files]
synth = "build/fbist/synth/fbist.v"
def = "build/fbist-square/layout/$layout.def"
gds = "build/fbist-square/layout/$layout.gds"

# The 130 MHz grade of the layout that signoff/fbist_square.toml signs off at 115 MHz: clk 7.692 ns
# and aclk 15.384 ns through the functional SDC's CLK_PERIOD_NS; scan shift stays at 40 ns.
# Everything but the name, this period, the workload's period and the goals repeats
# signoff/fbist_square.toml, and make checks that it does.
[[mode]]
name = "func"
sdc = ["constraints/fbist_func.sdc"]
vars = { CLK_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/fbist_shift.sdc"]

# The macros are simulated with our own models, which behave as the kit's and can hold a stuck
# bit in a named instance, so that MBIST is seen to find a fault.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/fbist_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/fbist_sram_model.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/fbist_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/fbist_sram_model.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/fbist_sram_model.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into 16 chains in the layout; the RTL only reserves the ports"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the core through u_core_reset, four flops on clk that change only on clock edges, and the AXI slave's notice through a fifth flop on the falling edge of clk, whose second stage is the slave's register on aclk, which shares the rising edges of clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "axi_rst_n is asynchronous and enters the AXI slave through u_axi_reset, four flops on aclk that change only on clock edges"


# port budgets of our own
# The scan ports carry no data in the functional mode and keep the flash budgets there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

# The tester drives and strobes every port a quarter of the 40 ns shift period from the edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port faces a register or buffer of a neighbouring block a short wire away: a
# sg13g2_buf_4 drives each input, and each output sees that block's pin and about 50 um of
# wire, some 10 fF.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# 512 compared bits a cycle at 7.692 ns are 66.56 Gb/s (compare_gbps is the locked limits' formula,
# bench_compare_bits_per_cycle / period_ns). The cell area has the same bound as at 115 MHz.
[[goal]]
figure = "compare_gbps"
min = 66.5

[[goal]]
figure = "cell_area_um2"
max = 742000

# Workload power is recorded with no bound. The release's power aims are judged by make power_split,
# so that a missed aim does not fail the sign-off of a layout whose function and timing pass.
[[goal]]
figure = "power_mw"

# The workload run prints the first and last compare of its read element, which bound the
# activity window. It runs at this grade's period, so that its activity is the SDC's. The sources
# are the square outline's taps (power_sources of flow/outline/square.tcl).
[power]
mode = "func"
workload = "test=workload +period_ns=7.692"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal1", 298.00, 1898.90], ["TopMetal1", 934.00, 1898.90], ["TopMetal1", 1570.00, 1898.90], ["TopMetal1", 361.60, 10.00], ["TopMetal1", 1124.80, 10.00]]
sources.VSS = [["TopMetal1", 338.00, 1898.90], ["TopMetal1", 974.00, 1898.90], ["TopMetal1", 1610.00, 1898.90], ["TopMetal1", 401.60, 10.00], ["TopMetal1", 1164.80, 10.00]]
