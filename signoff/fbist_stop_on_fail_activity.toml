# Power and drop of each activity on the stop-on-fail ECO's layout, one run each (make
# eco_power_modes). Everything but the name, [vars] and the workload keys of [power] repeats
# signoff/fbist_stop_on_fail.toml, and make checks that it does.
# Release 1.1: the stop-on-fail ECO on release 1.0's final layout, under the same locked limits.
# The design file names the patched copy of the sources that make eco_sources writes, so the
# bench, coverage, mutants and the rtl check read the patched RTL and testbench.
include = "signoff/fbist.limits.toml"
name = "fbist-stop_on_fail-$activity"
design = "build/fbist_stop_on_fail/design.json"
patience = 3

[files]
synth = "build/fbist_stop_on_fail/synth/fbist.v"
def = "build/fbist_stop_on_fail/layout/7_final.def"
gds = "build/fbist_stop_on_fail/layout/7_final.gds"

# Everything of release 1.0's final layout stays but the patch's own cells and wires.
[frozen]
start = "build/fbist/layout/7_final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.stop_enable_q*", "u_regs.fail_seen_q*", "u_regs.stopped_q*"]
reason = "the three registers of the patch are new sinks of the clock tree"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[mode]]
name = "func"
sdc = ["constraints/fbist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbist_shift.sdc"]

# The macros are simulated with our own models, which behave as the kit's and can hold a stuck
# bit in a named instance, so that MBIST is seen to find a fault.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/fbist_stop_on_fail/src/tb/models/fbist_sram_model.sv", "build/fbist_stop_on_fail/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/fbist_stop_on_fail/src/tb/models/fbist_sram_model.sv", "build/fbist_stop_on_fail/src/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/fbist_stop_on_fail/src/tb/models/fbist_sram_model.sv", "build/fbist_stop_on_fail/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/fbist_stop_on_fail/src/tb/models/fbist_sram_model.sv", "build/fbist_stop_on_fail/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["build/fbist_stop_on_fail/src/tb/models/fbist_sram_model.sv", "build/fbist_stop_on_fail/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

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

[vars]
activity = "read"
run = "test=workload"
start = "workload_start_ns"
end = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"

# Each activity's run prints the first and last cycle of its busy span, which bound the window.
# The sources are the ten taps, as in signoff/fbist.toml.
[power]
mode = "$mode"
corner = "$corner"
workload = "$run"
from_ns = "$start"
to_ns = "$end"
sources.VDD = [["TopMetal1", 382.24, 1498.22], ["TopMetal1", 1186.72, 1498.22], ["TopMetal1", 1990.72, 1498.22], ["TopMetal1", 462.40, 10.00], ["TopMetal1", 1427.68, 10.00]]
sources.VSS = [["TopMetal1", 422.24, 1498.22], ["TopMetal1", 1226.72, 1498.22], ["TopMetal1", 2030.72, 1498.22], ["TopMetal1", 502.40, 10.00], ["TopMetal1", 1467.68, 10.00]]
