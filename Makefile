# fbist implementation flow
#
# Each stage runs only when the hash of its input files and settings differs from the hash in
# its stamp, so an edit that leaves a file's content as it was reruns nothing. The tools and
# their command lines are named in tools/tools.mk.

DESIGN := fbist
LANES ?= 4
THREADS ?= 4
# The layout is built at the faster of the two speed grades, 130 MHz, and signed off at both
# (signoff/fbist.toml at 115 MHz, signoff/fbist_130.toml at 130 MHz). The functional SDC reads
# the period from CLK_PERIOD_NS; synthesis takes its own, which defaults to the layout's.
CLK_PERIOD_NS ?= 7.692
SYNTH_PERIOD_NS ?= $(CLK_PERIOD_NS)
# OUTLINE picks the layout's outline: wide (release 1.6's 1.6:1 outline, the default) or square
# (release 1.7's derivative). Die, keep-out, macro places, pins, grid, taps and spare sites come from
# flow/outline/$(OUTLINE).tcl; the square layout builds in a folder of its own beside the main one,
# from the main layout's synthesized netlist.
OUTLINE ?= wide
OUTLINE_TCL := flow/outline/$(OUTLINE).tcl
ifeq ($(wildcard $(OUTLINE_TCL)),)
$(error OUTLINE is wide or square, not $(OUTLINE))
endif
MAIN_BUILD := build/$(DESIGN)
BUILD ?= $(MAIN_BUILD)$(if $(filter wide,$(OUTLINE)),,-$(OUTLINE))
# spare cell clusters, added behind the clock tree (flow/spares.tcl); 0 builds release 1.3's layout
SPARES ?= 1

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_FILES := $(call design_list,files)
MACROS := $(call design_list,macros)

include tools/tools.mk

FUNC_SDC := constraints/fbist_func.sdc
# Each outline has its own sign-off configurations and folders: signoff/fbist.toml and
# build/signoff/fbist for the main layout, signoff/fbist_square.toml and build/signoff/fbist-square for
# the derivative, each with its 130 MHz and activity companions.
CONFIG_STEM := $(DESIGN)$(if $(filter wide,$(OUTLINE)),,_$(OUTLINE))
SIGNOFF_STEM := $(DESIGN)$(if $(filter wide,$(OUTLINE)),,-$(OUTLINE))
SIGNOFF_CONFIG := signoff/$(CONFIG_STEM).toml
# sign-off at the grade that the layout is built at, which the hold round and the early checks use
LAYOUT_CONFIG := signoff/$(CONFIG_STEM)_130.toml
SHIFT_SDC := constraints/fbist_shift.sdc
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl

SYNTH := $(if $(filter wide,$(OUTLINE)),$(BUILD),$(MAIN_BUILD))/synth
LAYOUT_DIR := $(BUILD)/layout
REPORTS := $(BUILD)/reports
NETLIST := $(SYNTH)/$(DESIGN).v
FINAL := $(LAYOUT_DIR)/7_final
BACK_INPUTS := flow/setup.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
PYTHON_EXE ?= python3

export DESIGN LANES THREADS MACROS RTL_FILES NETLIST REPORTS CLK_PERIOD_NS OUTLINE_TCL
# the period that a stage's hash holds: the SDC's text does not change with it
STAGE_PERIOD = CLK_PERIOD_NS=$(CLK_PERIOD_NS)
export SDC := $(FUNC_SDC)
export SDC_SHIFT := $(SHIFT_SDC)
export RESULTS := $(LAYOUT_DIR)

# $(1) stage, $(2) input files, $(3) settings, $(4) command
STAGE_LOGS = $(BUILD)/logs
define run_stage
@mkdir -p $(STAGE_LOGS) $(REPORTS) $(LAYOUT_DIR) $(dir $@)
@hash=$$( { sha256sum $(2) && echo "$(3) $(TOOL_VERSIONS) $(STAGE_PERIOD)"; } | sha256sum | cut -d ' ' -f 1 ); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
  echo "$(1): up to date"; \
else \
  rm -f $@; \
  echo "$(1): running, log in $(STAGE_LOGS)/$(1).log"; \
  start=$$(date +%s); \
  if ( $(4) ) > $(STAGE_LOGS)/$(1).log 2>&1; then \
    echo "$$hash" > $@; \
    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -n 40 $(STAGE_LOGS)/$(1).log; \
    echo "$(1): failed after $$(( $$(date +%s) - start )) s, log in $(STAGE_LOGS)/$(1).log"; \
    exit 1; \
  fi; \
fi
endef

.PHONY: all synth floorplan scan pdn place cts repair route finish gds picture
.PHONY: eco equivalence early bench check_floorplan ci signoff clean FORCE
.PHONY: scan_flush xcheck check_clock check_utilization check_em readme_picture
.PHONY: bench_lanes2
all: gds picture

# synthesis
synth: $(SYNTH)/stamp
$(SYNTH)/stamp: STAGE_PERIOD = CLK_PERIOD_NS=$(SYNTH_PERIOD_NS)
$(SYNTH)/stamp: FORCE
	$(call run_stage,synth,$(RTL_FILES) design.json tools/synth.tcl $(FUNC_SDC),LANES=$(LANES),\
	SYNTH_DIR=$(SYNTH) CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(SYNTHESIZE))

# floorplan, macros and pins
floorplan: $(LAYOUT_DIR)/1_floorplan.stamp
$(LAYOUT_DIR)/1_floorplan.stamp: $(SYNTH)/stamp FORCE
	$(call run_stage,floorplan,$(NETLIST) flow/setup.tcl $(FLOORPLAN_TCL) $(OUTLINE_TCL),,\
	OUT_DB=$(LAYOUT_DIR)/1_floorplan.odb $(RUN_LAYOUT) $(FLOORPLAN_TCL))

# Scan flops go in after the floorplan and before the power grid is built.
scan: $(LAYOUT_DIR)/2_scan_swap.stamp
$(LAYOUT_DIR)/2_scan_swap.stamp: $(LAYOUT_DIR)/1_floorplan.stamp FORCE
	$(call run_stage,scan_swap,$(LAYOUT_DIR)/1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl,,\
	IN_DB=$(LAYOUT_DIR)/1_floorplan.odb OUT_DB=$(LAYOUT_DIR)/2_scan_swap.odb \
	$(RUN_LAYOUT) flow/scan_swap.tcl)

# power grid
pdn: $(LAYOUT_DIR)/3_pdn.stamp
$(LAYOUT_DIR)/3_pdn.stamp: $(LAYOUT_DIR)/2_scan_swap.stamp FORCE
	$(call run_stage,pdn,$(LAYOUT_DIR)/2_scan_swap.odb flow/setup.tcl $(PDN_TCL) $(OUTLINE_TCL),,\
	IN_DB=$(LAYOUT_DIR)/2_scan_swap.odb OUT_DB=$(LAYOUT_DIR)/3_pdn.odb \
	$(RUN_LAYOUT) $(PDN_TCL))

# global placement, scan stitching, repair and detailed placement
place: $(LAYOUT_DIR)/4_place.stamp
$(LAYOUT_DIR)/4_place.stamp: $(LAYOUT_DIR)/3_pdn.stamp FORCE
	$(call run_stage,place,$(LAYOUT_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(OUTLINE_TCL),,\
	IN_DB=$(LAYOUT_DIR)/3_pdn.odb $(RUN_LAYOUT) flow/place.tcl)

# clock tree
cts: $(LAYOUT_DIR)/5_1_cts.stamp
$(LAYOUT_DIR)/5_1_cts.stamp: $(LAYOUT_DIR)/4_place.stamp FORCE
	$(call run_stage,cts,$(LAYOUT_DIR)/4_4_detail_place.odb $(LAYOUT_DIR)/scan_chains.txt $(BACK_INPUTS) flow/cts.tcl flow/clock_tree.tcl flow/spares.tcl $(OUTLINE_TCL),SPARES=$(SPARES),\
	LAYOUT_IN=$(LAYOUT_DIR)/4_4_detail_place.odb LAYOUT_OUT=$(LAYOUT_DIR)/5_1_cts.odb SPARES=$(SPARES) \
	$(RUN_LAYOUT) flow/cts.tcl)

# SRAM clock skew, then setup and hold repair behind the tree in both modes
repair: $(LAYOUT_DIR)/5_2_cts_repair.stamp
$(LAYOUT_DIR)/5_2_cts_repair.stamp: $(LAYOUT_DIR)/5_1_cts.stamp FORCE
	$(call run_stage,repair,$(LAYOUT_DIR)/5_1_cts.odb $(BACK_INPUTS) flow/repair_post_cts.tcl,,\
	LAYOUT_IN=$(LAYOUT_DIR)/5_1_cts.odb LAYOUT_OUT=$(LAYOUT_DIR)/5_2_cts_repair.odb \
	$(RUN_LAYOUT) flow/repair_post_cts.tcl)

# global route, antenna diodes, fill and detailed route
route: $(LAYOUT_DIR)/6_route.stamp
$(LAYOUT_DIR)/6_route.stamp: $(LAYOUT_DIR)/5_2_cts_repair.stamp FORCE
	$(call run_stage,route,$(LAYOUT_DIR)/5_2_cts_repair.odb $(BACK_INPUTS) flow/route.tcl $(OUTLINE_TCL) $(ROUTE_HOOK),,\
	LAYOUT_IN=$(LAYOUT_DIR)/5_2_cts_repair.odb LAYOUT_OUT=$(LAYOUT_DIR)/6_route.odb ROUTE_HOOK=$(ROUTE_HOOK) \
	$(RUN_LAYOUT) flow/route.tcl)

# Sign-off's own timing of the routed database. The round after it repairs on these parasitics,
# so the stage needs the three SPEF files and not a passing verdict: a hold miss here is what the
# round is for.
ROUTE_SIGNOFF := build/signoff/$(SIGNOFF_STEM)_route
signoff_suffix = $(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
ROUTE_SPEF := $(foreach index,1 2 3,$(ROUTE_SIGNOFF)/parasitics/$(call signoff_suffix,$(index)).spef)
.PHONY: route_timing
route_timing: $(LAYOUT_DIR)/6_route_timing.stamp
$(LAYOUT_DIR)/6_route_timing.stamp: $(LAYOUT_DIR)/6_route.stamp FORCE
	$(call run_stage,route_timing,$(LAYOUT_DIR)/6_route.def $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_CONFIG) signoff/$(DESIGN).limits.toml,,\
	rm -rf $(ROUTE_SIGNOFF); \
	signoff run $(LAYOUT_CONFIG) -D layout=6_route --only slack -j $(THREADS) --out $(ROUTE_SIGNOFF); \
	for spef in $(ROUTE_SPEF); do [ -s $$spef ] || { echo "route_timing: no $$spef"; exit 1; }; done)

# last violations repaired on the routed database with sign-off's parasitics
eco: $(LAYOUT_DIR)/6_eco.stamp
$(LAYOUT_DIR)/6_eco.stamp: $(LAYOUT_DIR)/6_route_timing.stamp FORCE
	$(call run_stage,eco,$(LAYOUT_DIR)/6_route.odb $(ROUTE_SPEF) $(BACK_INPUTS) flow/eco.tcl flow/clock_tree.tcl $(OUTLINE_TCL) $(ROUTE_HOOK),,\
	LAYOUT_IN=$(LAYOUT_DIR)/6_route.odb LAYOUT_OUT=$(LAYOUT_DIR)/6_eco.odb ECO_SPEF_DIR=$(ROUTE_SIGNOFF)/parasitics \
	ROUTE_HOOK=$(ROUTE_HOOK) $(RUN_LAYOUT) flow/eco.tcl)

# final database, netlist and parasitics; the timing views are written by make handoff
finish: $(LAYOUT_DIR)/7_final.stamp
$(LAYOUT_DIR)/7_final.stamp: $(LAYOUT_DIR)/6_eco.stamp FORCE
	$(call run_stage,finish,$(LAYOUT_DIR)/6_eco.odb $(BACK_INPUTS) flow/finish.tcl,,\
	LAYOUT_IN=$(LAYOUT_DIR)/6_eco.odb LAYOUT_OUT=$(FINAL).odb $(RUN_LAYOUT) flow/finish.tcl)

# layout with the kit's cell and SRAM layouts merged in
gds: $(LAYOUT_DIR)/7_final_gds.stamp
$(LAYOUT_DIR)/7_final_gds.stamp: $(LAYOUT_DIR)/7_final.stamp FORCE
	$(call run_stage,gds,$(FINAL).def scripts/gds_merge.py scripts/keepout.py,,\
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef --gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --map $(PLATFORM_DIR)/sg13g2.map --out $(FINAL).gds)

picture: $(BUILD)/picture.stamp
$(BUILD)/picture.stamp: $(LAYOUT_DIR)/7_final.stamp FORCE
	$(call run_stage,picture,$(FINAL).def scripts/layout_picture.tcl,,\
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def PICTURE=$(BUILD)/$(DESIGN).png $(RUN_OPENROAD) scripts/layout_picture.tcl)

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/stamp
$(BUILD)/equivalence/stamp: $(LAYOUT_DIR)/4_place.stamp FORCE
	$(call run_stage,equivalence,$(LAYOUT_DIR)/4_4_detail_place.v $(RTL_FILES) tools/tools.mk,LANES=$(LANES),\
	$(call check_equivalence,$(BUILD)/equivalence/run,$(LAYOUT_DIR)/4_4_detail_place.v,$(SYNTH)/stages))

# The placed netlist against an earlier release's RTL (REFERENCE_COMMIT, with REFERENCE_PATCH from
# that commit applied when named), for an RTL change that keeps every cycle. With make equivalence,
# which proves the same netlist against this RTL, it shows the two RTL versions equal; the checker
# takes only a gate netlist as the candidate. The default is release 1.5's patched RTL.
REFERENCE_COMMIT ?= 063f156
REFERENCE_PATCH ?= eco/elements.patch
.PHONY: rtl_equivalence
rtl_equivalence: $(LAYOUT_DIR)/4_place.stamp
	rm -rf $(BUILD)/rtl_reference && mkdir -p $(BUILD)/rtl_reference
	git archive $(REFERENCE_COMMIT) rtl tb $(REFERENCE_PATCH) | tar -x -C $(BUILD)/rtl_reference
	$(if $(REFERENCE_PATCH),patch -d $(BUILD)/rtl_reference -p1 --no-backup-if-mismatch < $(BUILD)/rtl_reference/$(REFERENCE_PATCH))
	$(call check_equivalence,$(BUILD)/rtl_equivalence,$(LAYOUT_DIR)/4_4_detail_place.v,$(SYNTH)/stages,$(addprefix $(BUILD)/rtl_reference/,$(RTL_FILES)))

# sign-off's constraint checks on the placed layout
early: $(BUILD)/early.stamp
$(BUILD)/early.stamp: $(LAYOUT_DIR)/4_place.stamp FORCE
	$(call run_stage,early,$(LAYOUT_DIR)/4_4_detail_place.def $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_CONFIG) signoff/$(DESIGN).limits.toml,,\
	signoff run $(LAYOUT_CONFIG) --early $(LAYOUT_DIR)/4_4_detail_place.def)

# sign-off's lock, design, testbench, coverage and mutant checks, from the sources alone
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# The testbench on the RTL built with two lanes, which sign-off does not simulate. Each run must
# end with BENCH PASS, and the workload must measure 256 compared bits a cycle.
LANES2_TESTS := workload march_faults program_erase reset_core stop_on_fail
LANES2_DIR := $(BUILD)/bench_lanes2
bench_lanes2:
	@rm -rf $(LANES2_DIR); mkdir -p $(LANES2_DIR); failed=; \
	for test in $(LANES2_TESTS); do \
	  log=$$(realpath $(LANES2_DIR))/$$test.log; \
	  if ( timeout 600 $(SIMULATE_RTL) -f tb/fbist_tb.f -DFBIST_LANES=2 --top fbist_tb \
	         +test=$$test ) > $$log 2>&1 && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench_lanes2: $$test passed"; \
	  else \
	    grep -E "MISMATCH|BENCH|Error" $$log | head -n 10; \
	    echo "bench_lanes2: $$test FAILED, log in $$log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	grep -h "^FIGURE" $(LANES2_DIR)/workload.log; \
	grep -qx "FIGURE compare_bits_per_cycle 256.00" $(LANES2_DIR)/workload.log || failed="$$failed compare_bits_per_cycle"; \
	if [ -n "$$failed" ]; then echo "bench_lanes2: failed:$$failed"; exit 1; fi

# The bench must see STATUS.stopped set a cycle late (tests/cases/late_stop.patch on a copy of the
# RTL): test=stop_on_fail fails there on the stopped cycle, and passes on the RTL as it is.
LATE_STOP_DIR := $(BUILD)/bench_late_stop
.PHONY: bench_late_stop
bench_late_stop:
	@rm -rf $(LATE_STOP_DIR) && mkdir -p $(LATE_STOP_DIR)/late && cp -r rtl tb $(LATE_STOP_DIR)/late/; \
	patch -s -d $(LATE_STOP_DIR)/late -p1 < tests/cases/late_stop.patch || exit 1; \
	failed=; \
	for source in . $(LATE_STOP_DIR)/late; do \
	  folder=$$(realpath $$source); \
	  label=$$([ $$source = . ] && echo rtl || echo late_stop); \
	  sed -e "s#^rtl/#$$folder/rtl/#; s#^tb/#$$folder/tb/#" tb/fbist_tb.f > $(LATE_STOP_DIR)/$$label.f; \
	  log=$$(realpath $(LATE_STOP_DIR))/$$label.log; \
	  ( timeout 600 $(SIMULATE_RTL) -f $(LATE_STOP_DIR)/$$label.f --top fbist_tb +test=stop_on_fail ) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=fail; fi; \
	  echo "bench_late_stop: $$label: $$result"; \
	  expected=$$([ $$label = rtl ] && echo pass || echo fail); \
	  [ $$result = $$expected ] || failed="$$failed $$label"; \
	done; \
	grep -q "STATUS.stopped rises 8 cycles" $(LATE_STOP_DIR)/late_stop.log || failed="$$failed no_stopped_mismatch"; \
	if [ -n "$$failed" ]; then echo "bench_late_stop: unexpected:$$failed"; exit 1; fi

# The AXI slave's notice with a flop that samples rst_n late (tests/cases/late_sampler.py on copies of
# the RTL): a flop whose edge comes within 1 ns after a change of rst_n keeps its old value. The bench's
# test=reset_core, which lets rst_n fall close before either edge of clk as a transfer is offered, must
# pass on the RTL with stage 1 late and with the notice late, and fail with the notice late on a copy
# whose notice samples on the rising edge beside stage 1 (tests/cases/posedge_notice.patch), where a
# read is taken at the edge at which the core reset takes hold.
NOTICE_DIR := $(BUILD)/bench_notice
.PHONY: bench_notice
bench_notice:
	@rm -rf $(NOTICE_DIR) && mkdir -p $(NOTICE_DIR)/falling $(NOTICE_DIR)/rising; \
	for copy in falling rising; do cp -r rtl tb $(NOTICE_DIR)/$$copy/ || exit 1; done; \
	patch -s -d $(NOTICE_DIR)/rising -p1 < tests/cases/posedge_notice.patch || exit 1; \
	failed=; \
	for copy in falling rising; do \
	  python3 tests/cases/late_sampler.py --file $(NOTICE_DIR)/$$copy/rtl/fbist_reset_sync.sv || exit 1; \
	  folder=$$(realpath $(NOTICE_DIR)/$$copy); \
	  sed -e "s#^rtl/#$$folder/rtl/#; s#^tb/#$$folder/tb/#" tb/fbist_tb.f > $(NOTICE_DIR)/$$copy.f; \
	  for late in stage1 notice; do \
	    label=$$copy-$$late; log=$$(realpath $(NOTICE_DIR))/$$label.log; \
	    ( timeout 600 $(SIMULATE_RTL) -f $(NOTICE_DIR)/$$copy.f --top fbist_tb +test=reset_core \
	        +late_sampler=$$late ) > $$log 2>&1; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=fail; fi; \
	    echo "bench_notice: notice on the $$copy edge, $$late late: $$result"; \
	    expected=$$([ $$label = rising-notice ] && echo fail || echo pass); \
	    [ $$result = $$expected ] || failed="$$failed $$label"; \
	  done; \
	done; \
	grep -q "AXI read address taken with the core in reset" $(NOTICE_DIR)/rising-notice.log || failed="$$failed no_read_taken"; \
	if [ -n "$$failed" ]; then echo "bench_notice: unexpected:$$failed"; exit 1; fi

# Side-by-side simulation of the previous RTL (a commit, HEAD unless given) and the working tree's, on
# the locked bench over the whole run list: from an unknown, an all-ones and an all-zeros power-up, and
# with an extra core reset in each MBIST state. Every register of the two copies is compared after each
# rising clk edge. side_by_side_bad must find the difference of a clock gate with a wrong enable.
SIDE_BY_SIDE_REFERENCE ?= HEAD
SIDE_BY_SIDE_DIR ?= $(BUILD)/side_by_side
SIDE_BY_SIDE_LANES ?=
SIDE_BY_SIDE_JOBS ?= 2
SIDE_BY_SIDE_ARGS = --reference $(SIDE_BY_SIDE_REFERENCE) --design $(DESIGN_FILE) --simulator "$(SIMULATE_RTL)" \
  --jobs $(SIDE_BY_SIDE_JOBS) $(if $(SIDE_BY_SIDE_LANES),--lanes $(SIDE_BY_SIDE_LANES))

.PHONY: side_by_side side_by_side_bad
side_by_side:
	python3 scripts/side_by_side.py $(SIDE_BY_SIDE_ARGS) --out $(SIDE_BY_SIDE_DIR)/compare

side_by_side_bad:
	python3 scripts/side_by_side.py $(SIDE_BY_SIDE_ARGS) --patch tests/cases/wrong_enable.patch \
	  --expect-difference --out $(SIDE_BY_SIDE_DIR)/wrong_enable

# floorplan and scan targets on the placed design
PLACED_ODB ?= $(LAYOUT_DIR)/4_4_detail_place.odb
PLACED_PREREQ ?= $(LAYOUT_DIR)/4_place.stamp
check_floorplan: $(PLACED_PREREQ)
	ODB=$(PLACED_ODB) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	$(RUN_LAYOUT) scripts/check_floorplan.tcl

# The floorplan check on four broken copies of the square layout, each of which must fail its own
# rule: the main outline's TopMetal1 pattern (tm1_spacing), u_image_hi facing the keep-out
# (macro_pins), the main outline's south pin pitch (south_pins) and lane 0's capture registers moved
# past bank 0's pins (lane_behind_bank).
FLOORPLAN_BAD := $(BUILD)/floorplan_bad
FLOORPLAN_BAD_PREREQ ?= $(LAYOUT_DIR)/4_place.stamp
FLOORPLAN_BAD_CASES := tm1_w60:tm1_spacing macro_faces_keepout:macro_pins square_site_pitch:south_pins \
  lane_off_bank:lane_behind_bank
.PHONY: check_floorplan_bad
ifneq ($(filter check_floorplan_bad,$(MAKECMDGOALS)),)
ifneq ($(OUTLINE),square)
$(error check_floorplan_bad runs with OUTLINE=square)
endif
endif
check_floorplan_bad: $(FLOORPLAN_BAD_PREREQ)
	@rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	IN_DB=$(LAYOUT_DIR)/3_pdn.odb OUT_DB=$(FLOORPLAN_BAD)/tm1_w60.odb \
	  $(RUN_LAYOUT) tests/cases/tm1_w60.tcl > $(FLOORPLAN_BAD)/tm1_w60.log 2>&1
	IN_DB=$(LAYOUT_DIR)/3_pdn.odb OUT_DB=$(FLOORPLAN_BAD)/macro_faces_keepout.odb \
	  $(RUN_LAYOUT) tests/cases/macro_faces_keepout.tcl > $(FLOORPLAN_BAD)/macro_faces_keepout.log 2>&1
	OUTLINE_TCL=tests/cases/square_site_pitch.tcl OUT_DB=$(FLOORPLAN_BAD)/square_site_pitch.odb \
	  $(RUN_LAYOUT) $(FLOORPLAN_TCL) > $(FLOORPLAN_BAD)/square_site_pitch.log 2>&1
	IN_DB=$(LAYOUT_DIR)/4_4_detail_place.odb OUT_DB=$(FLOORPLAN_BAD)/lane_off_bank.odb \
	  $(RUN_LAYOUT) tests/cases/lane_off_bank.tcl > $(FLOORPLAN_BAD)/lane_off_bank.log 2>&1
	@failed=; \
	for case in $(FLOORPLAN_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case##*:}; log=$(FLOORPLAN_BAD)/$$name.check.log; \
	  ODB=$(FLOORPLAN_BAD)/$$name.odb $(RUN_LAYOUT) scripts/check_floorplan.tcl > $$log 2>&1; \
	  grep "^FAIL" $$log | sed "s/^/$$name: /"; \
	  if grep -q "^FAIL $$expected " $$log; then \
	    echo "check_floorplan_bad: $$name fails $$expected"; \
	  else \
	    echo "check_floorplan_bad: $$name does not fail $$expected, log in $$log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check_floorplan_bad: missed:$$failed"; exit 1; fi

# the derivative's steps in CI, from the main layout's synthesis
.PHONY: square_floorplan square_place square_early square_check_floorplan square_floorplan_bad
square_floorplan square_place square_early square_check_floorplan:
	$(MAKE) --no-print-directory $(patsubst square_%,%,$@) OUTLINE=square
square_floorplan_bad:
	$(MAKE) --no-print-directory check_floorplan_bad OUTLINE=square

# A failed step fails the run. Layout steps after a failed one are skipped, since each needs
# the one before it. The benches need no layout and always run.
CI_BENCHES := bench bench_lanes2 bench_late_stop bench_notice
CI_STEPS := check_configs check_configs_bad bench synth floorplan scan pdn place equivalence early check_floorplan \
  square_floorplan square_place square_early square_check_floorplan square_floorplan_bad bench_lanes2 bench_late_stop bench_notice
ci:
	@passed=0; failed=0; skipped=0; broken=; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$broken" ] && ! echo " $(CI_BENCHES) " | grep -q " $$step "; then \
	    echo "ci: $$step skipped, since $$broken failed"; skipped=$$((skipped + 1)); continue; \
	  fi; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: step $$step FAILED"; failed=$$((failed + 1)); \
	    if ! echo " $(CI_BENCHES) " | grep -q " $$step "; then broken=$$step; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]

# the small picture in doc/, from the routed layout's picture, for the README
readme_picture: $(BUILD)/picture.stamp
	convert $(BUILD)/$(DESIGN).png -resize 600x -colors 64 PNG8:doc/layout$(if $(filter wide,$(OUTLINE)),,_$(OUTLINE)).png

# The routed layout at full size for doc/, drawn again without the signal and clock wires, which
# would cover the macros, rows and power grid. The rows show at this width, and not at 2,400 pixels.
.PHONY: full_picture
full_picture:
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def PICTURE=$(BUILD)/$(DESIGN)_full.png PICTURE_WIDTH=3600 \
	  PICTURE_DISPLAY='{Nets/Signal false} {Nets/Clock false} {Rows/* true}' \
	  $(RUN_OPENROAD) scripts/layout_picture.tcl
	convert $(BUILD)/$(DESIGN)_full.png -colors 64 PNG8:doc/layout_full.png

# our own checks of what sign-off does not measure
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
CHECKS := $(BUILD)/checks
ACTIVITY_CONFIG := signoff/$(CONFIG_STEM)_activity.toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_STEM)
DESIGN_FILE := design.json
POWER_ROOT := $(if $(filter wide,$(OUTLINE)),build,$(BUILD))
FLOORPLAN_ODB = $(LAYOUT_DIR)/3_pdn.odb

# The checks below read the final layout.
FINAL_PREREQ ?= $(LAYOUT_DIR)/7_final.stamp

scan_flush: $(FINAL_PREREQ)
	python3 scripts/scan_flush.py --netlist $(FINAL).v --chains $(LAYOUT_DIR)/scan_chains_final.txt \
	  --order $(LAYOUT_DIR)/scan_order_final.txt --simulator "$(SIMULATE_NETLIST)" \
	  --cells $(CELL_MODELS) --srams $(SRAM_MODELS) --out $(CHECKS)/scan_flush --timeout 900

xcheck: $(FINAL_PREREQ)
	python3 scripts/xcheck.py --design $(DESIGN_FILE) --simulator "$(SIMULATE_RTL)" --cells $(CELL_MODELS) --srams $(SRAM_MODELS) \
	  --out $(CHECKS)/xcheck_rtl
	python3 scripts/xcheck.py --design $(DESIGN_FILE) --netlist $(FINAL).v --simulator "$(SIMULATE_NETLIST)" \
	  --cells $(CELL_MODELS) --srams $(SRAM_MODELS) --out $(CHECKS)/xcheck_final

check_clock: $(FINAL_PREREQ)
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(FINAL).odb SPEF=$(FINAL).spef timeout 1200 $(RUN_LAYOUT) scripts/check_clock.tcl || exit 1; \
	done

check_utilization: $(FINAL_PREREQ)
	STAGE=floorplan ODB=$(FLOORPLAN_ODB) timeout 600 $(RUN_LAYOUT) scripts/check_utilization.tcl
	STAGE=final ODB=$(FINAL).odb timeout 600 $(RUN_LAYOUT) scripts/check_utilization.tcl

# Spare clusters, and each change list of eco/changes mapped onto their free cells. The mapping
# reads the listing of the last spare_report, which is written even when the report fails.
.PHONY: spare_report spare_mapping
SPARES_TSV ?= $(REPORTS)/spares.tsv
spare_report: $(FINAL_PREREQ)
	mkdir -p $(REPORTS)
	STAGE=final ODB=$(FINAL).odb timeout 600 $(RUN_LAYOUT) scripts/check_utilization.tcl > $(REPORTS)/spare_utilization.txt
	UTILIZATION=$(REPORTS)/spare_utilization.txt REPORT=$(REPORTS)/spare_report.txt SPARES_TSV=$(SPARES_TSV) \
	ODB=$(FINAL).odb timeout 600 $(RUN_LAYOUT) scripts/spare_report.tcl

spare_mapping: $(FINAL_PREREQ)
	status=0; \
	for changes in eco/changes/*.txt; do \
	  python3 scripts/spare_mapping.py --spares $(SPARES_TSV) --changes $$changes || status=1; \
	done; \
	exit $$status

# The spare report seen to fail on six faults written into a copy of the final database
# (tests/cases/spare_bad.tcl), one failure each.
SPARE_BASE_BAD := $(BUILD)/spare_bad
.PHONY: spare_report_bad
spare_report_bad: $(FINAL_PREREQ)
	rm -rf $(SPARE_BASE_BAD) && mkdir -p $(SPARE_BASE_BAD)
	ODB=$(FINAL).odb BAD_ODB=$(SPARE_BASE_BAD)/7_final.odb $(RUN_LAYOUT) tests/cases/spare_bad.tcl
	STAGE=final ODB=$(SPARE_BASE_BAD)/7_final.odb $(RUN_LAYOUT) scripts/check_utilization.tcl \
	  > $(SPARE_BASE_BAD)/spare_utilization.txt
	! UTILIZATION=$(SPARE_BASE_BAD)/spare_utilization.txt REPORT=$(SPARE_BASE_BAD)/spare_report.txt \
	  SPARES_TSV=$(SPARE_BASE_BAD)/spares.tsv ODB=$(SPARE_BASE_BAD)/7_final.odb $(RUN_LAYOUT) scripts/spare_report.tcl
	@failed=; \
	for pattern in 'tie .* 9 loads' 'spare_regs1_nand2_1_2' 'spare_sched0_flop0 takes its clock' \
	    'spare_sched1_flop0 shares leaf' 'spare_dec0_flop1 is in no scan chain' 'from the nearest complete cluster'; do \
	  grep -Eq "^FAIL.*$$pattern" $(SPARE_BASE_BAD)/spare_report.txt || failed="$$failed '$$pattern'"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare_report_bad: no failure for$$failed"; exit 1; fi; \
	echo "spare_report_bad: the report failed on every fault"

# Spare cluster places for the outline's file (its spare_clusters list), from this layout's placement.
# The clusters come before the clock tree, so the list is written once from a placement and copied in.
.PHONY: spare_places
spare_places: $(LAYOUT_DIR)/4_place.stamp
	@mkdir -p $(REPORTS)
	ODB=$(LAYOUT_DIR)/4_4_detail_place.odb OUT=$(REPORTS)/spare_places_dump.txt \
	  $(RUN_LAYOUT) scripts/spare_places.tcl > $(REPORTS)/spare_places.log 2>&1 || { tail -n 5 $(REPORTS)/spare_places.log; exit 1; }
	python3 scripts/spare_places.py $(REPORTS)/spare_places_dump.txt | tee $(REPORTS)/spare_places.txt

# Moves of the outline's spare clusters that bring this placement's control registers back within
# reach, off the bins where the routed layout of MOVES_DEF fills Metal3 to Metal5 (scripts/spare_moves.py);
# the register file's three anchored clusters, the AXI slave's and the port clusters stay.
MOVES_DEF ?= $(FINAL).def
SPARE_HOLD ?= regs0,regs1,regs2,axi,lane0,lane1,lane2,lane3,source
.PHONY: spare_moves
spare_moves: $(LAYOUT_DIR)/4_place.stamp
	@mkdir -p $(REPORTS)
	ODB=$(LAYOUT_DIR)/4_4_detail_place.odb OUT=$(REPORTS)/spare_places_dump.txt \
	  $(RUN_LAYOUT) scripts/spare_places.tcl > $(REPORTS)/spare_places.log 2>&1 || { tail -n 5 $(REPORTS)/spare_places.log; exit 1; }
	python3 scripts/spare_moves.py $(REPORTS)/spare_places_dump.txt $(OUTLINE_TCL) --def $(MOVES_DEF) \
	  --hold $(SPARE_HOLD) | tee $(REPORTS)/spare_moves.txt

# the routed layout with its spare clusters ringed and named, for doc/
.PHONY: spare_picture
spare_picture: $(FINAL_PREREQ)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def PICTURE=$(BUILD)/$(DESIGN)_spares.png \
	  $(RUN_OPENROAD) scripts/spare_picture.tcl
	convert $(BUILD)/$(DESIGN)_spares.png -colors 64 PNG8:doc/spare_clusters.png

# electromigration, tap currents and drop from sign-off's ir folder of its last whole run
GRID_INPUTS = --def $(FINAL).def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(foreach macro,$(MACROS),--macro-lef $(SRAM_DIR)/lef/$(macro).lef)
check_em:
	python3 scripts/check_em.py --ir $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json $(GRID_INPUTS)

# GDS layers that differ from an earlier release's merged GDS, named by REFERENCE_GDS
.PHONY: masks
masks: $(LAYOUT_DIR)/7_final_gds.stamp
	@[ -s "$(REFERENCE_GDS)" ] || { echo "masks: name an earlier release's merged GDS in REFERENCE_GDS"; exit 1; }
	$(PYTHON_EXE) scripts/gds_mask_diff.py --before $(REFERENCE_GDS) --after $(FINAL).gds --threads $(THREADS) \
	  --out $(REPORTS)/masks.txt

# Timing views of every mode and grade and the abstract against an earlier release's hand-off folder,
# named by REFERENCE_HANDOFF
.PHONY: views_compare
views_compare:
	@[ -d "$(REFERENCE_HANDOFF)" ] || { echo "views_compare: name an earlier hand-off folder in REFERENCE_HANDOFF"; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in slow typical fast; do \
	  python3 scripts/lib_compare.py $(REFERENCE_HANDOFF)/$(DESIGN)_$${mode}_$$corner.lib \
	    $(HANDOFF)/$(DESIGN)_$${mode}_$$corner.lib || exit 1; \
	done; done
	python3 scripts/lef_compare.py $(REFERENCE_HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef \
	  $(if $(filter wide,$(OUTLINE)),,--names-only)

# The abstract's comparison seen to fail: one pin shape of the hand-off's LEF moved by 20 nm, and in
# the names-only comparison of another outline's abstract, one pin moved to Metal4
.PHONY: lef_compare_bad
lef_compare_bad:
	@mkdir -p $(BUILD)/lef_bad
	awk '/^  PIN / { pin++ } pin == 1 && /RECT/ && !done { $$2 = $$2 + 0.02; done = 1 } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(BUILD)/lef_bad/$(DESIGN).lef
	@python3 scripts/lef_compare.py $(HANDOFF)/$(DESIGN).lef $(BUILD)/lef_bad/$(DESIGN).lef; status=$$?; \
	[ $$status -eq 1 ] || { echo "lef_compare_bad: exit $$status, not the 1 of a found difference"; exit 1; }
	awk '/^  PIN / { pin++ } pin == 1 && /^ *LAYER Metal/ && !done { sub(/Metal[0-9]/, "Metal4"); done = 1 } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(BUILD)/lef_bad/$(DESIGN)_layer.lef
	@python3 scripts/lef_compare.py $(HANDOFF)/$(DESIGN).lef $(BUILD)/lef_bad/$(DESIGN)_layer.lef --names-only; status=$$?; \
	[ $$status -eq 1 ] || { echo "lef_compare_bad: names only, exit $$status on a pin moved to another layer"; exit 1; }

# Setup paths by class, launching unit to capturing unit, with depth, wire and load, at the period
# of CLK_PERIOD_NS: on the repaired database after the tree with the placement estimate
# (PATH_STAGE=placed), or on the final one with the parasitics of the 130 MHz sign-off's last run.
PATH_STAGE ?= final
PATH_SLACK_MAX ?= 1.2
.PHONY: path_classes
path_classes:
	rm -rf $(REPORTS)/path_classes_$(PATH_STAGE)
	$(if $(filter placed,$(PATH_STAGE)),ODB=$(LAYOUT_DIR)/5_2_cts_repair.odb,ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_130_OUT)/parasitics) \
	  OUT=$(REPORTS)/path_classes_$(PATH_STAGE) SLACK_MAX=$(PATH_SLACK_MAX) timeout 1200 $(RUN_LAYOUT) scripts/path_classes.tcl \
	  > $(REPORTS)/path_classes_$(PATH_STAGE).log 2>&1
	python3 scripts/path_classes.py $(REPORTS)/path_classes_$(PATH_STAGE)/*.json

# Setup and hold at the clock gates' enables at both grades, with the 130 MHz sign-off's parasitics
.PHONY: gate_checks
gate_checks:
	for period in 7.692 8.695; do \
	  CLK_PERIOD_NS=$$period ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_130_OUT)/parasitics \
	    timeout 1200 $(RUN_LAYOUT) scripts/gate_checks.tcl > $(REPORTS)/gate_checks_$$period.log 2>&1 || exit 1; \
	  grep '^gate_checks' $(REPORTS)/gate_checks_$$period.log; \
	done

# hold cells of the final layout by the endpoint that each pads, at the fast corner with sign-off's
# parasitics of its last whole run; with MAX_HOLD_CELLS set, more cells than that fail
.PHONY: hold_census
hold_census:
	@mkdir -p $(REPORTS)
	ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics REPORT=$(REPORTS)/hold_census.txt \
	  MAX_HOLD_CELLS=$(MAX_HOLD_CELLS) timeout 900 $(RUN_LAYOUT) scripts/hold_census.tcl

# Clock skew at every flop endpoint, SRAM clock advance and the register file's gated branches on
# the final layout, slow and fast, with sign-off's parasitics of its last whole run. Limits are
# optional: MAX_MEAN_SKEW_PS for the mean skew of the clk to clk classes, SRAM_ADVANCE_PS=low,high
# for every SRAM clock pin (make clock_skew MAX_MEAN_SKEW_PS=30 SRAM_ADVANCE_PS=50,150).
.PHONY: clock_skew
clock_skew:
	@mkdir -p $(REPORTS)
	ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics REPORT=$(REPORTS)/clock_skew.txt \
	  MAX_MEAN_SKEW_PS=$(MAX_MEAN_SKEW_PS) SRAM_ADVANCE_PS=$(SRAM_ADVANCE_PS) \
	  timeout 900 $(RUN_LAYOUT) scripts/clock_skew.tcl

# The same check after the clock tree stage, on the placement estimate, to judge a tree before
# routing; port classes count from the session's own reference there.
.PHONY: clock_skew_placed
clock_skew_placed: $(LAYOUT_DIR)/5_2_cts_repair.stamp
	@mkdir -p $(REPORTS)
	ODB=$(LAYOUT_DIR)/5_2_cts_repair.odb ESTIMATE=placement REPORT=$(REPORTS)/clock_skew_placed.txt \
	  MAX_MEAN_SKEW_PS=30 SRAM_ADVANCE_PS=300,400 timeout 900 $(RUN_LAYOUT) scripts/clock_skew.tcl

# Insertion delay of clk and aclk at each corner, from the port to the flops' and the SRAMs' clock
# pins, on the final layout with sign-off's parasitics of its last whole run. Each corner is timed in
# a session of its own, since a session that holds several corners mixes their delays.
INSERTION_CORNERS := slow typical fast
INSERTION_WORK = $(REPORTS)/insertion
.PHONY: insertion insertion_bad
insertion:
	@rm -rf $(INSERTION_WORK) $(REPORTS)/insertion.txt && mkdir -p $(INSERTION_WORK)
	@for corner in $(INSERTION_CORNERS); do \
	  CORNER=$$corner ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLK_PERIOD_NS=8.695 \
	    OUT=$(INSERTION_WORK)/$$corner.txt timeout 600 $(RUN_LAYOUT) scripts/insertion.tcl \
	    > $(INSERTION_WORK)/$$corner.log 2>&1 || { tail -n 3 $(INSERTION_WORK)/$$corner.log; exit 1; }; \
	done
	@PARTS="$(foreach corner,$(INSERTION_CORNERS),$(INSERTION_WORK)/$(corner).txt)" REPORT=$(REPORTS)/insertion.txt \
	  $(RUN_LAYOUT) scripts/insertion.tcl > $(INSERTION_WORK)/table.log 2>&1 || { tail -n 3 $(INSERTION_WORK)/table.log; exit 1; }
	@echo "insertion: report in $(REPORTS)/insertion.txt"
	@sed -n '/^clock /,$$p' $(REPORTS)/insertion.txt

# The insertion report seen to fail on a sign-off folder whose parasitics lack the fast corner
INSERTION_BAD := $(BUILD)/insertion_bad
insertion_bad:
	rm -rf $(INSERTION_BAD) && mkdir -p $(INSERTION_BAD)/parasitics
	ln -s $(abspath $(foreach index,1 2,$(SIGNOFF_OUT)/parasitics/$(call signoff_suffix,$(index)).spef)) \
	  $(INSERTION_BAD)/parasitics/
	@if $(MAKE) --no-print-directory insertion SIGNOFF_OUT=$(INSERTION_BAD) REPORTS=$(INSERTION_BAD) \
	    > $(INSERTION_BAD)/insertion.log 2>&1; then \
	  echo "insertion_bad: the report passed without the fast corner's parasitics"; exit 1; \
	fi
	@grep -q 'FAIL, cannot read the parasitics of the fast corner' $(INSERTION_BAD)/insertion.log \
	  && [ ! -e $(INSERTION_BAD)/insertion.txt ] \
	  || { echo "insertion_bad: failed, but not on the missing fast corner"; tail -n 5 $(INSERTION_BAD)/insertion.log; exit 1; }
	@echo "insertion_bad: the report failed on the missing fast corner"

# Hold slack of the repair stages' parasitic estimates against sign-off's extraction, all on the
# final netlist, fast and slow. HOLD_GAP_ESTIMATES picks from placement, global_route and extraction.
HOLD_GAP_ESTIMATES ?= placement global_route extraction
.PHONY: hold_gap
hold_gap:
	@mkdir -p $(REPORTS)
	ODB=$(FINAL).odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics REPORT=$(REPORTS)/hold_gap.txt \
	  ESTIMATES="$(HOLD_GAP_ESTIMATES)" ROUTE_HOOK=$(ROUTE_HOOK) \
	  timeout 1200 $(RUN_LAYOUT) scripts/hold_gap.tcl

# Drop and current-density pictures for doc/power.rst. RUN names the run that made the sign-off
# folder, for the caption (make ir_map RUN="make signoff on 8481e21").
IR_DROP_PNG := doc/ir_drop.png
EM_DENSITY_PNG := doc/em_density.png
.PHONY: ir_map
ir_map:
	@[ -n "$(RUN)" ] || { echo 'ir_map: name the sign-off run, as in RUN="make signoff on 8481e21"'; exit 1; }
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir $(GRID_INPUTS) \
	  --run "$(RUN)" --drop-png $(IR_DROP_PNG) --density-png $(EM_DENSITY_PNG)

# Power, drop and electromigration of each activity on the final layout, one sign-off folder each.
# The read element is judged at 1.25 times its current, the others at their own.
ACTIVITIES := read mbist program shift
run_read := test=workload
run_mbist := +test=mbist
run_program := test=program_erase
run_shift := +test=scan_shift +period_ns=40
activity_read := -D start=workload_start_ns -D end=workload_end_ns -D mode=func
activity_mbist := -D start=mbist_start_ns -D end=mbist_end_ns -D mode=func
activity_program := -D start=program_start_ns -D end=program_end_ns -D mode=func
activity_shift := -D start=shift_start_ns -D end=shift_end_ns -D mode=shift
scale_read := 1.25
POWER_CORNER ?= typ_1p20V_25C
# POWER_GRADE=130 runs the functional activities at 7.692 ns, in the SDC and in the bench alike;
# scan shift keeps its 40 ns at both grades.
POWER_GRADE ?= 115
grade_period_115 := 8.695
grade_period_130 := 7.692
grade_run = $(if $(filter 115,$(POWER_GRADE)),,$(if $(filter shift,$*),, +period_ns=$(grade_period_$(POWER_GRADE))))
POWER_OUT = $(POWER_ROOT)/power_$*$(if $(filter 115,$(POWER_GRADE)),,_$(POWER_GRADE))$(if $(filter typ_1p20V_25C,$(POWER_CORNER)),,_$(POWER_CORNER))
POWER_TARGETS := $(addprefix power_,$(ACTIVITIES))
.PHONY: power_modes $(POWER_TARGETS)
power_modes: $(POWER_TARGETS)

$(POWER_TARGETS): power_%:
	@python3 scripts/config_compare.py $(SIGNOFF_CONFIG) $(ACTIVITY_CONFIG) --mode-vars --power-sources
	@failed=; \
	[ -n "$(grade_period_$(POWER_GRADE))" ] || { echo "power_$*: POWER_GRADE is 115 or 130"; exit 1; }; \
	signoff run $(ACTIVITY_CONFIG) -j $(THREADS) -D activity=$* -D "run=$(run_$*)$(grade_run)" $(activity_$*) \
	  -D period=$(grade_period_$(POWER_GRADE)) \
	  -D corner=$(POWER_CORNER) --only power,ir --out $(POWER_OUT) || failed="$$failed signoff"; \
	python3 scripts/check_em.py --ir $(POWER_OUT)/ir --report $(POWER_OUT)/report.json $(GRID_INPUTS) \
	  --scale $(or $(scale_$*),1) > $(POWER_OUT)/em.txt || failed="$$failed check_em"; \
	cat $(POWER_OUT)/em.txt; \
	if [ -n "$$failed" ]; then echo "power_$*: failed:$$failed"; exit 1; fi

# Internal power of one flop type at the typical corner by sign-off's analysis (stock OpenROAD on
# sign-off's own database, with its port constraints and per-pin activity) and by the router's, each
# recomputed from the Liberty tables under its own reading of the unconditioned internal_power groups
# (doc/power.rst). Reads sign-off's folder of its last whole run.
TRACE_CELL ?= sg13g2_sdfrbpq_1
TRACE_DIR = $(BUILD)/power_trace
TRACE_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TRACE_ENV = TRACE_LIBS="$(TRACE_LIBERTY) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)" \
  TRACE_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef TRACE_CELL=$(TRACE_CELL) TRACE_SCOPE=$(DESIGN) \
  TRACE_SDC=$(SIGNOFF_OUT)/power/ports.sdc TRACE_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl
.PHONY: power_trace
power_trace:
	@mkdir -p $(TRACE_DIR)
	$(TRACE_ENV) TRACE_DB=$(SIGNOFF_OUT)/layout/final.odb TRACE_OUT=$(TRACE_DIR)/signoff.tsv \
	  $(RUN_OPENROAD) scripts/power_trace.tcl > $(TRACE_DIR)/signoff.log 2>&1 || { tail $(TRACE_DIR)/signoff.log; exit 1; }
	$(TRACE_ENV) TRACE_DB=$(FINAL).odb TRACE_OUT=$(TRACE_DIR)/router.tsv \
	  $(RUN_LAYOUT) scripts/power_trace.tcl > $(TRACE_DIR)/router.log 2>&1 || { tail $(TRACE_DIR)/router.log; exit 1; }
	python3 scripts/power_hand.py --liberty $(TRACE_LIBERTY) --cell $(TRACE_CELL) --table $(TRACE_DIR)/signoff.tsv --rule sum
	python3 scripts/power_hand.py --liberty $(TRACE_LIBERTY) --cell $(TRACE_CELL) --table $(TRACE_DIR)/router.tsv --rule default_for_rest

# Clock census of a layout: the tree by level, the clock gates and the registers that hold through
# the workload ungated, at the workload at typical in sign-off's reading and the router's. Without
# a sign-off folder (CENSUS_SIGNOFF=) only the tree and the gates are counted, on wires estimated
# from the placement, as after the clock tree stage.
CENSUS_ODB ?= $(FINAL).odb
CENSUS_SIGNOFF ?= $(SIGNOFF_OUT)
CENSUS_DIR ?= $(BUILD)/census
CENSUS_REPORT ?= $(CENSUS_DIR)/census.txt
# the synchronizer stage whose output is the port reset, port_rst_n in the RTL
CENSUS_PORT_RESET ?= u_core_reset.stage3_n$$_DFF_P_
CENSUS_CORNER := typ_1p20V_25C
CENSUS_KIT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CENSUS_CORNER).lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(CENSUS_CORNER).lib)
CENSUS_ENV = THREADS=$(THREADS) CENSUS_PORT_RESET='$(CENSUS_PORT_RESET)'
# Sign-off's reading reads the SRAM models that sign-off's power run read, as power_split does.
CENSUS_POWER_ENV = CENSUS_SPEF=$(CENSUS_SIGNOFF)/parasitics/$(CENSUS_CORNER).spef \
  CENSUS_SDC=$(CENSUS_SIGNOFF)/power/ports.sdc CENSUS_ACTIVITY=$(CENSUS_SIGNOFF)/activity/activity.tcl

.PHONY: clock_census clock_census_bad
clock_census:
	@rm -rf $(CENSUS_DIR)/router $(CENSUS_DIR)/signoff && mkdir -p $(CENSUS_DIR) $(dir $(CENSUS_REPORT))
	@start=$$(date +%s); \
	if [ -n "$(CENSUS_SIGNOFF)" ]; then \
	  $(CENSUS_ENV) $(CENSUS_POWER_ENV) CENSUS_READING=router CENSUS_DB=$(CENSUS_ODB) CENSUS_LIBS="$(CENSUS_KIT_LIBS)" \
	    CENSUS_OUT=$(CENSUS_DIR)/router timeout 1200 $(RUN_LAYOUT) scripts/clock_census.tcl \
	    > $(CENSUS_DIR)/router.log 2>&1 || { tail -n 5 $(CENSUS_DIR)/router.log; exit 1; }; \
	  $(CENSUS_ENV) $(CENSUS_POWER_ENV) CENSUS_READING=signoff CENSUS_DB=$(CENSUS_SIGNOFF)/layout/final.odb \
	    CENSUS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CENSUS_CORNER).lib $$(ls $(CENSUS_SIGNOFF)/power/macro*.lib)" \
	    CENSUS_MODE_SDC=$(CENSUS_SIGNOFF)/power/mode.sdc CENSUS_WIRES=0 CENSUS_OUT=$(CENSUS_DIR)/signoff \
	    timeout 1200 $(RUN_OPENROAD) scripts/clock_census.tcl \
	    > $(CENSUS_DIR)/signoff.log 2>&1 || { tail -n 5 $(CENSUS_DIR)/signoff.log; exit 1; }; \
	  python3 scripts/clock_census.py --router $(CENSUS_DIR)/router --signoff $(CENSUS_DIR)/signoff \
	    --signoff-dir $(CENSUS_SIGNOFF) --out $(CENSUS_REPORT) || exit 1; \
	else \
	  $(CENSUS_ENV) CENSUS_READING=router CENSUS_DB=$(CENSUS_ODB) CENSUS_LIBS="$(CENSUS_KIT_LIBS)" \
	    CENSUS_RC=$(PLATFORM_DIR)/setRC.tcl CENSUS_OUT=$(CENSUS_DIR)/router timeout 1200 $(RUN_LAYOUT) scripts/clock_census.tcl \
	    > $(CENSUS_DIR)/router.log 2>&1 || { tail -n 5 $(CENSUS_DIR)/router.log; exit 1; }; \
	  python3 scripts/clock_census.py --router $(CENSUS_DIR)/router --out $(CENSUS_REPORT) || exit 1; \
	fi; \
	echo "clock_census: $$(( $$(date +%s) - start )) s"

# The census must fail on an activity without the clock gates' enables, and on a database
# without a clock tree (the placed one).
CENSUS_BAD_DIR := $(BUILD)/census_bad
clock_census_bad:
	@rm -rf $(CENSUS_BAD_DIR) && mkdir -p $(CENSUS_BAD_DIR)
	@python3 tests/cases/clock_census_bad.py --activity $(CENSUS_SIGNOFF)/activity/activity.tcl \
	  --out $(CENSUS_BAD_DIR)/activity.tcl
	@failed=; \
	$(CENSUS_ENV) $(CENSUS_POWER_ENV) CENSUS_ACTIVITY=$(CENSUS_BAD_DIR)/activity.tcl CENSUS_READING=router \
	  CENSUS_DB=$(CENSUS_ODB) CENSUS_LIBS="$(CENSUS_KIT_LIBS)" CENSUS_OUT=$(CENSUS_BAD_DIR)/enables \
	  timeout 1200 $(RUN_LAYOUT) scripts/clock_census.tcl > $(CENSUS_BAD_DIR)/enables.log 2>&1 \
	  && failed="$$failed enables"; \
	grep -q "GATE has no activity of its own" $(CENSUS_BAD_DIR)/enables.log || failed="$$failed enables_reason"; \
	$(CENSUS_ENV) CENSUS_READING=router CENSUS_DB=$(LAYOUT_DIR)/4_4_detail_place.odb CENSUS_LIBS="$(CENSUS_KIT_LIBS)" \
	  CENSUS_RC=$(PLATFORM_DIR)/setRC.tcl CENSUS_OUT=$(CENSUS_BAD_DIR)/placed \
	  timeout 1200 $(RUN_LAYOUT) scripts/clock_census.tcl > $(CENSUS_BAD_DIR)/placed.log 2>&1 \
	  && failed="$$failed placed"; \
	grep -q "no database after the clock tree stage" $(CENSUS_BAD_DIR)/placed.log || failed="$$failed placed_reason"; \
	grep -h "clock_census:" $(CENSUS_BAD_DIR)/enables.log $(CENSUS_BAD_DIR)/placed.log | tail -n 2; \
	if [ -n "$$failed" ]; then echo "clock_census_bad: FAIL, the census did not fail as it must:$$failed"; exit 1; fi; \
	echo "clock_census_bad: PASS, the census failed on both bad inputs"

# Sign-off's workload power at each corner, split into hold cells, clock network, SRAMs and the
# rest. Typical comes from the whole sign-off run, slow and fast from make power_read. Each corner
# reads the SRAM models that its own power run read (power/macro*.lib in the sign-off folder).
POWER_SPLIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# POWER_GRADE=130 splits the 130 MHz runs: make power_read POWER_GRADE=130 at the slow and fast
# corners, and the 130 MHz sign-off's own folder at the typical one.
split_suffix = $(if $(filter 115,$(POWER_GRADE)),,_$(POWER_GRADE))
POWER_SPLIT ?= $(POWER_ROOT)/power_split$(split_suffix)
# Release 1.6's power aims at the typical corner, figure, bound and aim in mW (doc/power.rst)
POWER_AIMS_115 := clock_power_mw 15.8 15.0 power_mw 60.9 60.9
POWER_AIMS_130 := clock_power_mw 17.9 17.9 power_mw 68.8 68.8
POWER_AIMS ?= $(POWER_AIMS_$(POWER_GRADE))

.PHONY: power_split
power_split:
	@mkdir -p $(POWER_SPLIT)
	@failed=; \
	for corner in $(POWER_SPLIT_CORNERS); do \
	  folder=$(POWER_ROOT)/power_read$(split_suffix)_$$corner; \
	  if [ $$corner = typ_1p20V_25C ]; then folder=$(if $(split_suffix),$(SIGNOFF_130_OUT),$(SIGNOFF_OUT)); fi; \
	  aims=; [ $$corner = typ_1p20V_25C ] && aims="$(POWER_AIMS)"; \
	  AIMS="$$aims" SIGNOFF_DIR=$$folder CORNER=$$corner THREADS=$(THREADS) SPLIT_OUT=$(POWER_SPLIT)/$$corner.tsv \
	  POWER_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $$(ls $$folder/power/macro*.lib 2>/dev/null)" \
	    $(RUN_OPENROAD) scripts/power_split.tcl > $(POWER_SPLIT)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -h '^power_split:\|^Error' $(POWER_SPLIT)/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "power_split: failed:$$failed"; exit 1; fi

# The whole bench with the kit's SRAM models in place of ours: the RTL and the final netlist in the
# simulator, and the RTL in Verilator too. The netlist stays out of Verilator, which fails on it with
# the kit's cell models (runs/09_kit_models.rst). Every part runs after a failure, and the target fails
# if any run did.
KIT_OUT ?= $(if $(filter wide,$(OUTLINE)),build,$(BUILD))/kit
KIT_ARGS = --design $(DESIGN_FILE) --cells $(CELL_MODELS) --srams $(SRAM_MODELS) --stuck tb/kit/fbist_kit_stuck.sv \
  --collisions tb/kit/fbist_kit_collisions.sv

.PHONY: bench_kit
bench_kit:
	@failed=; \
	python3 scripts/bench_kit.py --label "bench_kit rtl" --simulator "$(SIMULATE_RTL)" $(KIT_ARGS) \
	  --out $(KIT_OUT)/rtl || failed="$$failed rtl"; \
	python3 scripts/bench_kit.py --label "bench_kit final" --netlist $(FINAL).v \
	  --simulator "$(SIMULATE_NETLIST)" $(KIT_ARGS) --out $(KIT_OUT)/final || failed="$$failed final"; \
	python3 scripts/bench_kit.py --label "bench_kit rtl verilator" --verilator --threads $(THREADS) $(KIT_ARGS) \
	  --out $(KIT_OUT)/rtl_verilator || failed="$$failed rtl_verilator"; \
	if [ -n "$$failed" ]; then echo "bench_kit: failed:$$failed"; exit 1; fi; \
	echo "bench_kit: every run passed"

# Release 1.2's hold recovery: at most 1,000 hold cells, the mean nominal skew of each clk to clk
# class within 30 ps, and every SRAM clock pin 0.30 to 0.40 ns ahead of its launchers at the fast
# corner (doc/flow.rst, section Clock tree).
MAX_HOLD_CELLS_LIMIT := 1000
.PHONY: check_hold_cells check_skew
check_hold_cells:
	$(MAKE) --no-print-directory hold_census MAX_HOLD_CELLS=$(MAX_HOLD_CELLS_LIMIT)

check_skew:
	$(MAKE) --no-print-directory clock_skew MAX_MEAN_SKEW_PS=30 SRAM_ADVANCE_PS=300,400

OWN_CHECKS := check_floorplan check_utilization check_clock scan_flush xcheck bench_kit check_hold_cells check_skew \
  spare_report spare_mapping

# the 130 MHz grade's sign-off of the same layout, in a folder of its own
SIGNOFF_130_CONFIG := signoff/$(CONFIG_STEM)_130.toml
SIGNOFF_130_OUT := build/signoff/$(SIGNOFF_STEM)-130

# The configurations that sign off one layout must differ only in the grade's period, the
# workload's period and the goals (and the activity runs' configuration in its own keys). Each square
# configuration repeats its main one but for the name, the layout's DEF and GDS and the power
# sources, and every configuration's sources are the taps of its outline file. Both outlines are
# checked whatever OUTLINE is, every comparison runs, and the target fails if any did.
.PHONY: check_configs check_configs_bad check_em_130 check_em_130_fast
check_configs:
	@failed=; \
	for outline in wide square; do \
	  stem=signoff/$(DESIGN); [ $$outline = wide ] || stem=$${stem}_$$outline; \
	  python3 scripts/config_compare.py $$stem.toml $${stem}_130.toml --drop name vars goal --mode-vars --power-sources \
	    || failed="$$failed $${stem}_130.toml"; \
	  python3 scripts/config_compare.py $$stem.toml $${stem}_activity.toml --mode-vars --power-sources \
	    || failed="$$failed $${stem}_activity.toml"; \
	  for suffix in "" _130 _activity; do \
	    python3 scripts/config_compare.py $$stem$$suffix.toml --outline flow/outline/$$outline.tcl \
	      || failed="$$failed $$stem$$suffix.toml:sources"; \
	  done; \
	done; \
	for suffix in "" _130 _activity; do \
	  python3 scripts/config_compare.py signoff/$(DESIGN)$$suffix.toml signoff/$(DESIGN)_square$$suffix.toml \
	    --drop name files.def files.gds --drop-sources || failed="$$failed signoff/$(DESIGN)_square$$suffix.toml"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_configs: FAIL:$$failed"; exit 1; fi; \
	echo "check_configs: PASS"

# check_configs seen to fail: a copy of the square configuration that lists the main outline's taps
# must fail on its sources alone, against the square outline file and against its 130 MHz companion.
# The copy is first seen to list exactly the taps of flow/outline/wide.tcl.
CONFIGS_BAD := $(MAIN_BUILD)-square/configs_bad
CONFIG_BAD := $(CONFIGS_BAD)/$(DESIGN)_square.toml
check_configs_bad:
	@rm -rf $(CONFIGS_BAD) && mkdir -p $(CONFIGS_BAD)
	{ grep -v '^sources\.' signoff/$(DESIGN)_square.toml; grep '^sources\.' signoff/$(DESIGN).toml; } > $(CONFIG_BAD)
	python3 scripts/config_compare.py $(CONFIG_BAD) --outline flow/outline/wide.tcl
	@python3 scripts/config_compare.py $(CONFIG_BAD) --outline flow/outline/square.tcl > $(CONFIGS_BAD)/outline.txt; \
	echo "exit $$?" >> $(CONFIGS_BAD)/outline.txt; \
	python3 scripts/config_compare.py $(CONFIG_BAD) signoff/$(DESIGN)_square_130.toml \
	  --drop name vars goal --mode-vars --power-sources > $(CONFIGS_BAD)/pair.txt; \
	echo "exit $$?" >> $(CONFIGS_BAD)/pair.txt; \
	failed=; \
	for check in outline pair; do \
	  cat $(CONFIGS_BAD)/$$check.txt; \
	  grep -qx 'exit 1' $(CONFIGS_BAD)/$$check.txt && grep -q ' differs .*power\.sources' $(CONFIGS_BAD)/$$check.txt \
	    && ! grep ' differs ' $(CONFIGS_BAD)/$$check.txt | grep -qv 'power\.sources' || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_configs_bad: FAIL, no failure on the sources alone:$$failed"; exit 1; fi; \
	echo "check_configs_bad: PASS, the copy failed on its sources against the outline and the 130 MHz configuration"

# The block's own drop at the 130 MHz workload against its share of the chip's drop, and a copy of
# that report with the drop raised to 0.50% of the supply, which must fail.
IR_BAD := $(BUILD)/ir_bad
IR_BAD_EDIT = import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
  figures["ir_drop_mv"] *= 0.5 / figures["ir_drop_pct"]; figures["ir_drop_pct"] = 0.5; \
  json.dump(report, open(sys.argv[2], "w"), indent=1)
.PHONY: check_ir_share check_ir_share_bad
check_ir_share:
	python3 scripts/check_ir_share.py $(SIGNOFF_130_OUT)/report.json

check_ir_share_bad:
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)
	python3 -c '$(IR_BAD_EDIT)' $(SIGNOFF_130_OUT)/report.json $(IR_BAD)/report.json
	@python3 scripts/check_ir_share.py $(IR_BAD)/report.json; status=$$?; \
	[ $$status -eq 1 ] || { echo "check_ir_share_bad: FAIL, exit $$status, not the 1 of a drop over the share"; exit 1; }; \
	echo "check_ir_share_bad: PASS, the drop of 0.50% failed"

# Tap currents of the power runs in one table for the integration notes, and a copy of one run's
# output with a tap row cut short, which must fail.
TAP_RUNS ?= $(foreach run,read_130_fast_1p32V_m40C read_130_slow_1p08V_125C read_fast_1p32V_m40C \
  read_slow_1p08V_125C mbist mbist_130 program program_130 shift shift_130,$(run)=$(POWER_ROOT)/power_$(run)/em.txt)
TAP_BAD := $(BUILD)/tap_bad
.PHONY: tap_table tap_table_bad
tap_table:
	@python3 scripts/tap_table.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(TAP_RUNS)

tap_table_bad:
	@rm -rf $(TAP_BAD) && mkdir -p $(TAP_BAD)
	sed '/^north 1 /s/ *[0-9.]*$$//' $(POWER_ROOT)/power_read_130_fast_1p32V_m40C/em.txt > $(TAP_BAD)/em.txt
	@python3 scripts/tap_table.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef bad=$(TAP_BAD)/em.txt > /dev/null; \
	status=$$?; [ $$status -eq 2 ] || { echo "tap_table_bad: FAIL, exit $$status on a broken tap row"; exit 1; }; \
	echo "tap_table_bad: PASS, the broken tap row failed"

# Electromigration at 1.25 times the 130 MHz workload's power: at the typical corner from the
# 130 MHz sign-off's own folder, and at the fast corner from a power run of its own.
check_em_130:
	$(MAKE) --no-print-directory check_em SIGNOFF_OUT=$(SIGNOFF_130_OUT)
check_em_130_fast:
	$(MAKE) --no-print-directory power_read POWER_GRADE=130 POWER_CORNER=fast_1p32V_m40C

# The whole sign-off from a clean checkout: the layout, sign-off's own run at each grade and our
# checks. Every check runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv for both configurations.
.PHONY: signoff_checks
signoff: gds picture
	@$(MAKE) --no-print-directory signoff_checks

signoff_checks:
	@failed=; \
	$(MAKE) --no-print-directory check_configs || failed="$$failed check_configs"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	signoff run $(SIGNOFF_130_CONFIG) -j $(THREADS) --out $(SIGNOFF_130_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff_130"; \
	for check in $(OWN_CHECKS) check_em check_em_130 check_em_130_fast check_ir_share; do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	configs="$(SIGNOFF_CONFIG) $(SIGNOFF_130_CONFIG)"; \
	if [ -n "$$failed" ]; then echo "signoff $$configs: failed:$$failed"; exit 1; fi; \
	echo "signoff $$configs: every check passed"

# hand-off to chip integration
# The views come from the final database and sign-off's last whole run on it, and nothing here
# reruns a flow stage. The folder is rebuilt from scratch each time, and the target fails on a
# missing or empty file or on a view that the reading check finds wrong.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
# the stamps whose hashes the README quotes, and any notes that it appends
HANDOFF_STAMPS ?= 7_final 7_final_gds
HANDOFF_NOTES ?= doc/release_notes.rst
HANDOFF_CORNERS := slow typical fast
# func_130 is the functional mode at the 130 MHz grade; scan shift is the same at both grades.
HANDOFF_MODES := func shift func_130
HANDOFF_INPUTS := $(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(SIGNOFF_OUT)/report.json \
  $(SIGNOFF_OUT)/activity/activity.tcl $(foreach rail,VDD VSS,$(SIGNOFF_OUT)/ir/$(rail).log \
  $(SIGNOFF_OUT)/ir/$(rail).voltage.csv $(SIGNOFF_OUT)/ir/$(rail).current.csv) \
  $(foreach index,1 2 3,$(SIGNOFF_OUT)/parasitics/$(call signoff_suffix,$(index)).spef) \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(POWER_ROOT)/power_read_$(corner)/report.json) \
  $(SIGNOFF_130_OUT)/report.json $(foreach rail,VDD VSS,$(SIGNOFF_130_OUT)/ir/$(rail).current.csv) \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(POWER_ROOT)/power_read_130_$(corner)/report.json) \
  $(POWER_ROOT)/power_read_130_fast_1p32V_m40C/em.txt
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).lib)) \
  $(DESIGN)_workload.saif $(DESIGN)_power.txt \
  $(foreach rail,VDD VSS,ir/$(rail).log ir/$(rail).voltage.csv ir/$(rail).current.csv) em.txt \
  em_130.txt em_130_fast.txt insertion.txt README.rst
# In scan shift test_mode holds the flash commands idle and fuse_valid low, and fuse_ready is only
# ever read together with fuse_valid, so these ports have no arcs there. The reading check fails if
# one of them gains an arc.
HANDOFF_SHIFT_CONSTANT := flash*_cmd* fuse_valid fuse_ready
HANDOFF_ENV := DESIGN=$(DESIGN) LAYOUT_IN=$(FINAL).odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# HANDOFF_STAMPS and HANDOFF_NOTES let another layout's folders be gathered the same way.
.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty (make signoff, then the read element's" \
	    "power at POWER_CORNER=slow_1p08V_125C and fast_1p32V_m40C, at POWER_GRADE=115 and 130)"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/ir $(HANDOFF_WORK)
	cp $(FINAL).gds $(HANDOFF)/$(DESIGN).gds
	cp $(FINAL).v $(HANDOFF)/$(DESIGN).v
	cp $(SIGNOFF_OUT)/parasitics/$(call signoff_suffix,1).spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(SIGNOFF_OUT)/parasitics/$(call signoff_suffix,2).spef $(HANDOFF)/$(DESIGN)_typical.spef
	cp $(SIGNOFF_OUT)/parasitics/$(call signoff_suffix,3).spef $(HANDOFF)/$(DESIGN)_fast.spef
	cp $(foreach rail,VDD VSS,$(SIGNOFF_OUT)/ir/$(rail).log $(SIGNOFF_OUT)/ir/$(rail).voltage.csv \
	  $(SIGNOFF_OUT)/ir/$(rail).current.csv) $(HANDOFF)/ir/
	$(MAKE) --no-print-directory check_em > $(HANDOFF)/em.txt
	$(MAKE) --no-print-directory check_em_130 > $(HANDOFF)/em_130.txt
	cp $(POWER_ROOT)/power_read_130_fast_1p32V_m40C/em.txt $(HANDOFF)/em_130_fast.txt
	$(MAKE) --no-print-directory insertion
	cp $(REPORTS)/insertion.txt $(HANDOFF)/insertion.txt
	$(HANDOFF_ENV) HANDOFF_STEP=abstract $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1
	$(PYTHON_EXE) scripts/abstract_outline.py --lef $(HANDOFF_WORK)/$(DESIGN).lef --def $(FINAL).def \
	  --design $(DESIGN) --out $(HANDOFF)/$(DESIGN).lef
	$(HANDOFF_ENV) HANDOFF_STEP=sdc CLK_PERIOD_NS=8.695 HANDOFF_SDC_MODES="func shift" HANDOFF_SDC_SUFFIX= \
	  $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/sdc.log 2>&1
	$(HANDOFF_ENV) HANDOFF_STEP=sdc CLK_PERIOD_NS=7.692 HANDOFF_SDC_MODES=func HANDOFF_SDC_SUFFIX=_130 \
	  $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/sdc_130.log 2>&1
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) HANDOFF_STEP=view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/view_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/activity_saif.py --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	  --report $(SIGNOFF_OUT)/report.json --design $(DESIGN) --out $(HANDOFF)/$(DESIGN)_workload.saif
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_STEP=power HANDOFF_CORNER=$$corner \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/power_$$corner.log 2>&1 || exit 1; \
	done
	{ echo "sign-off's power analysis, functional mode, workload activity (the figures to budget with), 115 MHz unless named"; \
	  for pair in slow:$(POWER_ROOT)/power_read_slow_1p08V_125C typical:$(SIGNOFF_OUT) fast:$(POWER_ROOT)/power_read_fast_1p32V_m40C \
	    slow_130MHz:$(POWER_ROOT)/power_read_130_slow_1p08V_125C typical_130MHz:$(SIGNOFF_130_OUT) \
	    fast_130MHz:$(POWER_ROOT)/power_read_130_fast_1p32V_m40C; do \
	    python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	      print("corner", sys.argv[2], " ".join(f"{key} {figures[key]:.3f}" for key in ("power_mw", \
	      "clock_power_mw", "macro_power_mw", "leakage_power_mw")))' $${pair#*:}/report.json $${pair%%:*} || exit 1; \
	  done; echo; \
	  echo "the router's power analysis of the same activity, read from the SAIF"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "corner $$corner, functional mode, workload activity"; cat $(HANDOFF_WORK)/power_$$corner.txt; echo; \
	  done; } > $(HANDOFF)/$(DESIGN)_power.txt
	python3 scripts/handoff_readme.py --dir $(HANDOFF) --design $(DESIGN) --signoff $(SIGNOFF_OUT) \
	  --layout $(LAYOUT_DIR) $(foreach stamp,$(HANDOFF_STAMPS),--stamp $(stamp)) \
	  $(foreach notes,$(HANDOFF_NOTES),--notes $(notes)) --out $(HANDOFF)/README.rst $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF) --design $(DESIGN) \
	  --report $(SIGNOFF_OUT)/report.json --def $(FINAL).def \
	  --pin-map $(PLATFORM_DIR)/sg13g2.map --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  $(foreach port,$(HANDOFF_SHIFT_CONSTANT),--no-arcs 'shift:$(port)')
	@missing=; for file in $(HANDOFF_FILES); do [ -s $(HANDOFF)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing or empty:$$missing"; exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# The reading check on a copy of the hand-off folder with one fault in each kind of view
# (tests/cases/handoff_bad.py): it must fail, and on exactly the checks that the faults break.
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_BAD_CHECKS := abstract_blockages abstract_keepout sdc_func liberty_func_slow spef_fast
.PHONY: handoff_bad
handoff_bad:
	@[ -s $(HANDOFF)/$(DESIGN).lef ] || { echo "handoff_bad: no hand-off folder in $(HANDOFF) (make handoff)"; exit 1; }
	python3 tests/cases/handoff_bad.py --handoff $(HANDOFF) --design $(DESIGN) --out $(HANDOFF_BAD)
	@if $(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF_BAD) --design $(DESIGN) \
	  --report $(SIGNOFF_OUT)/report.json --def $(FINAL).def \
	  --pin-map $(PLATFORM_DIR)/sg13g2.map --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  $(foreach port,$(HANDOFF_SHIFT_CONSTANT),--no-arcs 'shift:$(port)') > $(HANDOFF_BAD).log 2>&1; then \
	  cat $(HANDOFF_BAD).log; echo "handoff_bad: the check passed a folder with faults"; exit 1; fi; \
	grep ": FAIL$$" $(HANDOFF_BAD).log; \
	failed=$$(grep ": FAIL$$" $(HANDOFF_BAD).log | cut -d : -f 1 | sort | tr '\n' ' '); \
	expected=$$(echo $(HANDOFF_BAD_CHECKS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$$expected" ]; then echo "handoff_bad: failed [$$failed], expected [$$expected]"; exit 1; fi; \
	echo "handoff_bad: the check fails on exactly $(HANDOFF_BAD_CHECKS)"

clean:
	rm -rf $(BUILD)

FORCE:

# metal-only ECOs on the final database
include eco/eco.mk
