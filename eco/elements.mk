# A metal-only ECO on the release's routed database: ELEMENTS counted at the flash ports
#
# The change is tried on the spare cells and is not released. Its patch is applied to a copy of the
# sources under the ECO's build folder, the copy is synthesized for the equivalence proofs, and the
# layout change is flow/eco_metal.tcl with the change's own script on the release's final database.

ECO := elements
ECO_NAME := $(DESIGN)-$(ECO)
ECO_PATCH := eco/$(ECO).patch
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_LAYOUT)/7_final
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_NAME)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
RELEASE_LAYOUT := $(BUILD)/layout
RELEASE_FINAL := $(RELEASE_LAYOUT)/7_final
ECO_SOURCES := $(RTL_FILES) $(shell find tb tests/cases doc -type f | sort) design.json $(ECO_PATCH)

ECO_STAMPS := $(ECO_SRC)/stamp $(ECO_SYNTH)/stamp $(ECO_LAYOUT)/eco.stamp $(ECO_LAYOUT)/eco_gds.stamp \
  $(ECO_BUILD)/equivalence/stamp
$(ECO_STAMPS): private STAGE_LOGS := $(ECO_BUILD)/logs
$(ECO_STAMPS): private REPORTS := $(ECO_REPORTS)

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_equivalence eco_bench eco_signoff eco_slack_115

# Patched copy of the sources. Sign-off resolves the paths of a design file from the project's
# root, so the ECO's design file names the copy's files by their paths from the root.
eco_sources: $(ECO_SRC)/stamp
$(ECO_SRC)/stamp: FORCE
	$(call run_stage,eco_sources,$(ECO_SOURCES),$(ECO_SRC),\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	cp -r rtl tb doc design.json $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN))

# the patched RTL synthesized, for the equivalence proofs only
eco_synth: $(ECO_SYNTH)/stamp
$(ECO_SYNTH)/stamp: $(ECO_SRC)/stamp FORCE
	$(call run_stage,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),LANES=$(LANES),\
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH) $(SYNTHESIZE))

# the change in spare cells, on the release's final database
ECO_LAYOUT_INPUTS := $(RELEASE_FINAL).odb eco/$(ECO).tcl flow/eco_metal.tcl $(BACK_INPUTS)
eco_layout: $(ECO_LAYOUT)/eco.stamp
$(ECO_LAYOUT)/eco.stamp: $(RELEASE_LAYOUT)/7_final.stamp FORCE
	$(call run_stage,eco_layout,$(ECO_LAYOUT_INPUTS),,\
	LAYOUT_IN=$(RELEASE_FINAL).odb LAYOUT_OUT=$(ECO_FINAL).odb REPORTS=$(ECO_REPORTS) \
	ECO_CHANGE=eco/$(ECO).tcl $(RUN_LAYOUT) flow/eco_metal.tcl)

eco_gds: $(ECO_LAYOUT)/eco_gds.stamp
$(ECO_LAYOUT)/eco_gds.stamp: $(ECO_LAYOUT)/eco.stamp FORCE
	$(call run_stage,eco_gds,$(ECO_FINAL).def scripts/gds_merge.py,,\
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FINAL).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef --gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --map $(PLATFORM_DIR)/sg13g2.map --out $(ECO_FINAL).gds)

# equivalence of the ECO's final netlist with the patched RTL
eco_equivalence: $(ECO_BUILD)/equivalence/stamp
$(ECO_BUILD)/equivalence/stamp: $(ECO_LAYOUT)/eco.stamp $(ECO_SYNTH)/stamp FORCE
	$(call run_stage,eco_equivalence,$(ECO_FINAL).v $(ECO_RTL_FILES) tools/tools.mk,LANES=$(LANES),\
	$(call check_equivalence,$(ECO_BUILD)/equivalence/run,$(ECO_FINAL).v,$(ECO_SYNTH)/stages,$(ECO_RTL_FILES)))

# the patched testbench on the patched RTL, in CI
eco_bench: eco_sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_bench

# The whole sign-off of the trial at 130 MHz, in a folder of its own, and its timing at 115 MHz
# against the block's +1.0 ns setup goal.
eco_signoff: eco_gds eco_synth eco_equivalence
	rm -rf $(ECO_SIGNOFF_OUT)
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory eco_slack_115

eco_slack_115: eco_gds
	rm -rf $(ECO_SIGNOFF_OUT)_115
	signoff run $(ECO_CONFIG) -D period=8.695 --only slack -j $(THREADS) --out $(ECO_SIGNOFF_OUT)_115
	python3 -c "import json, sys; r = json.load(open('$(ECO_SIGNOFF_OUT)_115/report.json')); \
	  slack = r['figures']['setup_slack_func_slow_1p08V_125C_ns']; print(f'eco_slack_115: setup {slack:+.3f} ns at 115 MHz, slow'); \
	  sys.exit(0 if slack >= 1.0 else 1)"

# GDS layers whose merged shapes differ between the release and the trial: metal and via alone
.PHONY: eco_masks
eco_masks: $(RELEASE_LAYOUT)/7_final_gds.stamp $(ECO_LAYOUT)/eco_gds.stamp
	$(PYTHON_EXE) scripts/gds_mask_diff.py --before $(RELEASE_FINAL).gds --after $(ECO_FINAL).gds \
	  --threads $(THREADS) --out $(ECO_BUILD)/masks.txt
