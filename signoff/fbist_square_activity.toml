# Power and drop of each activity of the square derivative, one run each (make power_modes
# OUTLINE=square). It is signoff/fbist_activity.toml but for the name, [files] and the power sources,
# and repeats signoff/fbist_square.toml but for the name, [vars] and the workload keys of [power].
include = "signoff/fbist.limits.toml"
name = "fbist-square-$activity"
design = "design.json"
# a flat block of 36,000 placed cells and 13 SRAMs
patience = 3

# the main layout's netlist, placed and routed in the square outline
[files]
synth = "build/fbist/synth/fbist.v"
def = "build/fbist-square/layout/$layout.def"
gds = "build/fbist-square/layout/$layout.gds"

# The grade's period: 8.695 ns, or 7.692 ns with -D period=7.692 and the run's +period_ns to match.
[[mode]]
name = "func"
sdc = ["constraints/fbist_func.sdc"]
vars = { CLK_PERIOD_NS = "$period" }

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

# The standard cells keep release 1.2's bound of 731,000 um2 plus the 11,000 um2 allowed for the
# spare cells of release 1.4 (make spare_report holds the other cells to 731,000 um2). Setup at
# the slow corner keeps 1 ns of slack, which the earlier SRAM clocks take from the paths into the
# macros.
[[goal]]
figure = "cell_area_um2"
max = 742000

[[goal]]
figure = "setup_slack_ns"
min = 1.0

# Workload power is recorded with no bound. The release's power aims are judged by make power_split,
# so that a missed aim does not fail the sign-off of a layout whose function and timing pass.
[[goal]]
figure = "power_mw"

[vars]
activity = "read"
period = "8.695"
run = "test=workload"
start = "workload_start_ns"
end = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
layout = "7_final"

# Each activity's run prints the first and last cycle of its busy span, which bound the window.
# The sources are the ten taps, as in signoff/fbist_square.toml.
[power]
mode = "$mode"
corner = "$corner"
workload = "$run"
from_ns = "$start"
to_ns = "$end"
sources.VDD = [["TopMetal1", 298.00, 1898.90], ["TopMetal1", 934.00, 1898.90], ["TopMetal1", 1570.00, 1898.90], ["TopMetal1", 361.60, 10.00], ["TopMetal1", 1124.80, 10.00]]
sources.VSS = [["TopMetal1", 338.00, 1898.90], ["TopMetal1", 974.00, 1898.90], ["TopMetal1", 1610.00, 1898.90], ["TopMetal1", 401.60, 10.00], ["TopMetal1", 1164.80, 10.00]]
