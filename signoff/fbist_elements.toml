include = "signoff/fbist.limits.toml"
name = "fbist-elements"
design = "build/fbist_elements/design.json"
# Release 1.5: release 1.4's layout with ELEMENTS counted at the flash ports (eco/elements.patch),
# made in its spare cells by eco/elements.tcl in the metal layers alone. The design file names the
# patched copy of the sources that make eco_sources writes, so the bench, coverage, mutants and the
# rtl check read the patched RTL and testbench, and equiv the patched RTL synthesized.
patience = 3

[vars]
layout = "7_final"

[files]
synth = "build/fbist_elements/synth/fbist.v"
def = "build/fbist_elements/layout/$layout.def"
gds = "build/fbist_elements/layout/$layout.gds"

# Release 1.4's base layers, pins and outline stay, and so do its masks above Metal3: the change
# draws on Metal1 to Metal3, Via1 and Via2 alone.
[frozen]
start = "build/fbist/layout/7_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# The 115 MHz grade, as signoff/fbist.toml; signoff/fbist_elements_130.toml signs off the same
# layout at 130 MHz, and make check_configs holds the two to the same differences as the base pair.
[[mode]]
name = "func"
sdc = ["constraints/fbist_func.sdc"]
vars = { CLK_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/fbist_shift.sdc"]

# The macros are simulated with our own models, which behave as the kit's and can hold a stuck
# bit in a named instance, so that MBIST is seen to find a fault.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/fbist_elements/src/tb/models/fbist_sram_model.sv", "build/fbist_elements/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/fbist_elements/src/tb/models/fbist_sram_model.sv", "build/fbist_elements/src/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/fbist_elements/src/tb/models/fbist_sram_model.sv", "build/fbist_elements/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/fbist_elements/src/tb/models/fbist_sram_model.sv", "build/fbist_elements/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["build/fbist_elements/src/tb/models/fbist_sram_model.sv", "build/fbist_elements/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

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
reason = "rst_n is asynchronous and enters the core through u_core_reset, three flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "axi_rst_n is asynchronous and enters the AXI slave through u_axi_reset, three flops on aclk"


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

# The workload run prints the first and last compare of its read element, which bound the
# activity window. The sources are the five TopMetal1 taps of each rail that the chip's
# TopMetal2 straps land on (doc/floorplan.rst).
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal1", 382.24, 1498.22], ["TopMetal1", 1186.72, 1498.22], ["TopMetal1", 1990.72, 1498.22], ["TopMetal1", 462.40, 10.00], ["TopMetal1", 1427.68, 10.00]]
sources.VSS = [["TopMetal1", 422.24, 1498.22], ["TopMetal1", 1226.72, 1498.22], ["TopMetal1", 2030.72, 1498.22], ["TopMetal1", 502.40, 10.00], ["TopMetal1", 1467.68, 10.00]]
