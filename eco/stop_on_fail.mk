# Release 1.1: the stop-on-fail option, as a functional ECO on release 1.0's routed database
#
# Release 1.0's sources and scripts are left as they are. The patch is applied to a copy of the
# sources under the ECO's build folder, the copy is synthesized only for the equivalence proof,
# and the layout change is one script on release 1.0's final database.

ECO := stop_on_fail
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
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
RELEASE_LAYOUT := $(BUILD)/layout
RELEASE_FINAL := $(RELEASE_LAYOUT)/7_final
ECO_SOURCES := $(RTL_FILES) $(shell find tb tests/cases -type f | sort) design.json $(ECO_PATCH)

# The ECO's stages log into its own build folder, and hand that on to none of their prerequisites.
ECO_STAMPS := $(ECO_SRC)/stamp $(ECO_SYNTH)/stamp $(ECO_LAYOUT)/eco.stamp $(ECO_LAYOUT)/eco_gds.stamp \
  $(ECO_BUILD)/picture.stamp $(ECO_BUILD)/equivalence/stamp
$(ECO_STAMPS): private STAGE_LOGS := $(ECO_BUILD)/logs
$(ECO_STAMPS): private REPORTS := $(ECO_REPORTS)

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_picture eco_equivalence eco_bench eco_bench_lanes2

# Patched copy of the sources. Sign-off resolves the paths of a design file from the project's
# root, so the ECO's design file names the copy's files by their paths from the root.
eco_sources: $(ECO_SRC)/stamp
$(ECO_SRC)/stamp: FORCE
	$(call run_stage,eco_sources,$(ECO_SOURCES),$(ECO_SRC),\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	cp -r rtl tb design.json $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN))

# the patched RTL synthesized, for the equivalence proofs only
eco_synth: $(ECO_SYNTH)/stamp
$(ECO_SYNTH)/stamp: $(ECO_SRC)/stamp FORCE
	$(call run_stage,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),LANES=$(LANES),\
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH) $(SYNTHESIZE))

# the change itself, on release 1.0's final database
ECO_LAYOUT_INPUTS := $(RELEASE_FINAL).odb $(RELEASE_LAYOUT)/scan_chains.txt $(RELEASE_LAYOUT)/scan_order.txt \
  eco/$(ECO).tcl $(BACK_INPUTS)
eco_layout: $(ECO_LAYOUT)/eco.stamp
$(ECO_LAYOUT)/eco.stamp: $(RELEASE_LAYOUT)/7_final.stamp FORCE
	$(call run_stage,eco_layout,$(ECO_LAYOUT_INPUTS),,\
	LAYOUT_IN=$(RELEASE_FINAL).odb LAYOUT_OUT=$(ECO_FINAL).odb REPORTS=$(ECO_REPORTS) \
	SCAN_CHAINS_IN=$(RELEASE_LAYOUT)/scan_chains.txt SCAN_ORDER_IN=$(RELEASE_LAYOUT)/scan_order.txt \
	SCAN_CHAINS_OUT=$(ECO_LAYOUT)/scan_chains.txt SCAN_ORDER_OUT=$(ECO_LAYOUT)/scan_order.txt \
	$(RUN_LAYOUT) eco/$(ECO).tcl)

# equivalence of the ECO's final netlist with the patched RTL
eco_equivalence: $(ECO_BUILD)/equivalence/stamp
$(ECO_BUILD)/equivalence/stamp: $(ECO_LAYOUT)/eco.stamp $(ECO_SYNTH)/stamp FORCE
	$(call run_stage,eco_equivalence,$(ECO_FINAL).v $(ECO_RTL_FILES) tools/tools.mk,LANES=$(LANES),\
	$(call check_equivalence,$(ECO_BUILD)/equivalence/run,$(ECO_FINAL).v,$(ECO_SYNTH)/stages,$(ECO_RTL_FILES)))

eco_gds: $(ECO_LAYOUT)/eco_gds.stamp
$(ECO_LAYOUT)/eco_gds.stamp: $(ECO_LAYOUT)/eco.stamp FORCE
	$(call run_stage,eco_gds,$(ECO_FINAL).def scripts/gds_merge.py,,\
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FINAL).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef --gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --map $(PLATFORM_DIR)/sg13g2.map --out $(ECO_FINAL).gds)

eco_picture: $(ECO_BUILD)/picture.stamp
$(ECO_BUILD)/picture.stamp: $(ECO_LAYOUT)/eco.stamp FORCE
	$(call run_stage,eco_picture,$(ECO_FINAL).def scripts/layout_picture.tcl,,\
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def PICTURE=$(ECO_BUILD)/$(DESIGN).png $(RUN_OPENROAD) scripts/layout_picture.tcl)

# Sign-off's run, our checks, power and the hand-off on the ECO's layout are the targets of the
# release, called with the ECO's layout, sources, configurations and output folders.
ECO_OVERRIDES := FINAL=$(ECO_FINAL) LAYOUT_DIR=$(ECO_LAYOUT) FINAL_PREREQ= PLACED_PREREQ= \
  PLACED_ODB=$(ECO_FINAL).odb FLOORPLAN_ODB=$(RELEASE_LAYOUT)/3_pdn.odb CHECKS=$(ECO_CHECKS) \
  KIT_OUT=$(ECO_BUILD)/kit DESIGN_FILE=$(ECO_SRC)/design.json SIGNOFF_CONFIG=$(ECO_CONFIG) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) ACTIVITY_CONFIG=signoff/$(DESIGN)_$(ECO)_activity.toml \
  POWER_ROOT=$(ECO_BUILD) HANDOFF=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work \
  HANDOFF_STAMPS="eco eco_gds" HANDOFF_NOTES=$(ECO_BUILD)/handoff_notes.rst \
  IR_DROP_PNG=doc/$(ECO)_ir_drop.png EM_DENSITY_PNG=doc/$(ECO)_em_density.png

.PHONY: eco_signoff eco_handoff eco_own_checks eco_ir_map eco_power_modes $(addprefix eco_,$(POWER_TARGETS))
eco_signoff: eco_gds eco_picture eco_equivalence
	@$(MAKE) --no-print-directory signoff_checks $(ECO_OVERRIDES)

eco_power_modes: $(addprefix eco_,$(POWER_TARGETS))

eco_ir_map:
	@$(MAKE) --no-print-directory ir_map $(ECO_OVERRIDES)

$(addprefix eco_,$(POWER_TARGETS)): eco_%:
	@$(MAKE) --no-print-directory $* $(ECO_OVERRIDES)

# the patched testbench on the patched RTL, in CI
eco_bench: eco_sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_bench

eco_bench_lanes2: eco_sources
	@$(MAKE) --no-print-directory bench_lanes2 LANES2_ROOT=$(ECO_SRC) LANES2_DIR=$(ECO_BUILD)/bench_lanes2 \
	  LANES2_TESTS="workload march_faults program_erase reset_core stop_on_fail"

# our own checks alone on the ECO's layout, for work between sign-off runs
eco_own_checks: eco_gds
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  echo "eco: $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_OVERRIDES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_own_checks: failed:$$failed"; exit 1; fi

# close-up of the ECO's new cells and nets for doc/, drawn from the layouts already built
.PHONY: eco_closeup
eco_closeup:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def RELEASE_DEF=$(RELEASE_FINAL).def \
	  PICTURE=$(ECO_BUILD)/$(DESIGN)_closeup.png $(RUN_OPENROAD) scripts/eco_picture.tcl
	convert $(ECO_BUILD)/$(DESIGN)_closeup.png -colors 64 PNG8:doc/eco_closeup.png

# worst setup and hold paths through the ECO's cells, on sign-off's parasitics of its last whole run
.PHONY: eco_paths
eco_paths:
	ODB=$(ECO_FINAL).odb RELEASE_DEF=$(RELEASE_FINAL).def SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	  REPORT=$(ECO_REPORTS)/eco_paths.txt timeout 900 $(RUN_LAYOUT) scripts/eco_paths.tcl

# GDS layers whose merged shapes differ between release 1.0 and the ECO. Release 1.0's merge is a
# prerequisite so that its GDS comes from the same database as the ECO, not from an older build.
.PHONY: eco_masks
eco_masks: $(RELEASE_LAYOUT)/7_final_gds.stamp $(ECO_LAYOUT)/eco_gds.stamp
	$(PYTHON_EXE) scripts/gds_mask_diff.py --before $(RELEASE_FINAL).gds --after $(ECO_FINAL).gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --out $(ECO_BUILD)/masks.txt

# The hand-off of the ECO's layout, with a note on what changed for the chip and the masks that
# differ from release 1.0's appended to its README.
eco_handoff: eco_masks
	{ cat eco/$(ECO)_handoff.rst; echo; echo "Masks that differ from release 1.0's::"; echo; \
	  sed 's/^/   /' $(ECO_BUILD)/masks.txt; } > $(ECO_BUILD)/handoff_notes.rst
	@$(MAKE) --no-print-directory handoff_views $(ECO_OVERRIDES)
