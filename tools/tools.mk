# Tool names and command lines, included by the Makefile

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Versions go into every stage's hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -n 1; $(LAYOUT) -version 2>/dev/null | tail -n 1; $(EQUIVALENCE) --version 2>/dev/null | head -n 1)

# synthesis, settings from the environment
SYNTHESIZE := $(SYNTHESIS) tools/synth.tcl

# layout stages, each an OpenROAD script
RUN_LAYOUT := $(LAYOUT) -exit

# stock OpenROAD, for pictures from a DEF
RUN_OPENROAD := openroad -no_init -exit

# Equivalence of a layout netlist with the RTL, with the scan path held off.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan outputs are taken off both designs, since only the layout
# drives them. Where the reference reports an x of the RTL, the netlist may give it any value.
# $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) RTL files if not the design's own
EQUIVALENCE_BUDGET ?= 1800
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/in && \
$(SYNTHESIS) ref --top $(DESIGN) -G LANES=$(LANES) \
  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(or $(4),$(RTL_FILES)) && \
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/\bscan_out\s*,\s*//; s/^(\s*)output(.*?)\bscan_out;/$$1wire$$2scan_out;/m' \
  $(2) > $(1)/in/net.v && \
cp -r $(3) $(1)/in/stages && \
cd $$(realpath $(1)) && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(DESIGN)"; \
  echo "verilog_design2_top: $(DESIGN)"; \
  echo "liberty_files: ['$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$(foreach macro,$(MACROS),, '$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib')]"; \
  echo "mode: replace"; \
  if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, aclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > job.yaml && \
$(EQUIVALENCE) --config job.yaml
endef

# simulation of the RTL and of gate netlists (kit cell models without their timing checks)
SIMULATE_RTL := $(SIMULATOR) sim --threads 4
SIMULATE_NETLIST := $(SIMULATOR) sim -nospecify --threads 4

# Per-net layer range of the clock trunks, which the layout tool asks for in a command of its own
ROUTE_HOOK := tools/route_hook.tcl
