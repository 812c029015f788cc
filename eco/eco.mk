# Metal-only ECO on the main line's routed database, in spare cells
#
# A change is named by ECO and lives in eco/NAME.tcl (the edit on the final database), with any RTL
# or bench change as eco/NAME.patch, applied to a copy of the sources under the ECO's build folder,
# and its own sign-off configurations signoff/fbist_NAME.toml, signoff/fbist_NAME_130.toml and
# signoff/fbist_NAME_activity.toml. The layout change runs in three steps: the edit
# (flow/eco_metal.tcl), the new connections routed with every other wire held
# (flow/eco_held_route.tcl) and their join (flow/eco_join.tcl). Both grades are signed off.

ECO ?=
ECO_NAME := $(DESIGN)-$(ECO)
ECO_PATCH := $(wildcard eco/$(ECO).patch)
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_LAYOUT)/7_final
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_130_CONFIG := signoff/$(DESIGN)_$(ECO)_130.toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_NAME)
ECO_130_SIGNOFF_OUT := build/signoff/$(ECO_NAME)-130
ECO_WORK := $(ECO_LAYOUT)/work
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
RELEASE_LAYOUT := $(BUILD)/layout
RELEASE_FINAL := $(RELEASE_LAYOUT)/7_final
ECO_SOURCES := $(RTL_FILES) $(shell find tb tests/cases doc -type f | sort) design.json $(ECO_PATCH)

.PHONY: eco_named
eco_named:
	@[ -n "$(ECO)" ] && [ -f eco/$(ECO).tcl ] && [ -f $(ECO_CONFIG) ] || \
	  { echo "eco: name a change with eco/NAME.tcl and $(DESIGN)_NAME sign-off configurations (make ECO=NAME ...)"; exit 1; }

ECO_STAMPS := $(ECO_SRC)/stamp $(ECO_SYNTH)/stamp $(ECO_LAYOUT)/eco.stamp $(ECO_LAYOUT)/eco_gds.stamp \
  $(ECO_BUILD)/equivalence/stamp
$(ECO_STAMPS): private STAGE_LOGS := $(ECO_BUILD)/logs
$(ECO_STAMPS): private REPORTS := $(ECO_REPORTS)

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_equivalence eco_signoff

# Patched copy of the sources. Sign-off resolves the paths of a design file from the project's
# root, so the ECO's design file names the copy's files by their paths from the root.
eco_sources: $(ECO_SRC)/stamp
$(ECO_SRC)/stamp: eco_named FORCE
	$(call run_stage,eco_sources,$(ECO_SOURCES),$(ECO_SRC),\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	cp -r rtl tb doc design.json $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	$(if $(ECO_PATCH),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) &&) \
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN))

# the patched RTL synthesized, for the equivalence proofs only
eco_synth: $(ECO_SYNTH)/stamp
$(ECO_SYNTH)/stamp: $(ECO_SRC)/stamp FORCE
	$(call run_stage,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),LANES=$(LANES),\
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH) $(SYNTHESIZE))

# the change in spare cells, on the release's final database
ECO_LAYOUT_SCRIPTS := flow/eco_metal.tcl flow/eco_held_route.tcl flow/eco_join.tcl flow/eco_wires.tcl
ECO_LAYOUT_INPUTS := $(RELEASE_FINAL).odb eco/$(ECO).tcl $(ECO_LAYOUT_SCRIPTS) $(BACK_INPUTS) \
  $(RELEASE_LAYOUT)/scan_chains_final.txt $(RELEASE_LAYOUT)/scan_order_final.txt
ECO_LAYOUT_ENV := LAYOUT_IN=$(RELEASE_FINAL).odb LAYOUT_OUT=$(ECO_FINAL).odb REPORTS=$(ECO_REPORTS) \
  ECO_CHANGE=eco/$(ECO).tcl ECO_WORK=$(ECO_WORK)
eco_layout: $(ECO_LAYOUT)/eco.stamp
$(ECO_LAYOUT)/eco.stamp: eco_named $(RELEASE_LAYOUT)/7_final.stamp FORCE
	$(call run_stage,eco_layout,$(ECO_LAYOUT_INPUTS),,\
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) && \
	$(ECO_LAYOUT_ENV) $(RUN_LAYOUT) flow/eco_metal.tcl && \
	$(ECO_LAYOUT_ENV) $(RUN_LAYOUT) flow/eco_held_route.tcl && \
	$(ECO_LAYOUT_ENV) $(RUN_LAYOUT) flow/eco_join.tcl && \
	cp $(RELEASE_LAYOUT)/scan_chains_final.txt $(RELEASE_LAYOUT)/scan_order_final.txt $(ECO_LAYOUT)/)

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

# The whole sign-off of the ECO at both grades, each in a folder of its own
eco_signoff: eco_gds eco_synth eco_equivalence
	@failed=; \
	rm -rf $(ECO_SIGNOFF_OUT) $(ECO_130_SIGNOFF_OUT); \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed $(ECO_NAME)"; \
	signoff run $(ECO_130_CONFIG) -j $(THREADS) --out $(ECO_130_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed $(ECO_NAME)-130"; \
	if [ -n "$$failed" ]; then echo "eco_signoff: failed:$$failed"; exit 1; fi; \
	echo "eco_signoff: $(ECO_NAME) and $(ECO_NAME)-130 passed"

# GDS layers whose merged shapes differ between the release and the ECO: by default only the drawn
# layers of Metal1 to Metal3, Via1 and Via2 may.
ECO_MASKS ?= Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing
.PHONY: eco_masks
eco_masks: $(RELEASE_LAYOUT)/7_final_gds.stamp $(ECO_LAYOUT)/eco_gds.stamp
	$(PYTHON_EXE) scripts/gds_mask_diff.py --before $(RELEASE_FINAL).gds --after $(ECO_FINAL).gds \
	  --threads $(THREADS) --out $(ECO_BUILD)/masks.txt --may-differ $(ECO_MASKS)

# Our own checks, power and the hand-off on the ECO layout: the base's targets, pointed at the
# ECO's folders and configurations. The floorplan's utilization is the base's.
ECO_ACTIVITY_CONFIG := signoff/$(DESIGN)_$(ECO)_activity.toml
ECO_VARS := FINAL=$(ECO_FINAL) LAYOUT_DIR=$(ECO_LAYOUT) REPORTS=$(ECO_REPORTS) CHECKS=$(ECO_BUILD)/checks \
  FINAL_PREREQ=$(ECO_LAYOUT)/eco.stamp FLOORPLAN_ODB=$(RELEASE_LAYOUT)/3_pdn.odb DESIGN_FILE=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_130_CONFIG=$(ECO_130_CONFIG) ACTIVITY_CONFIG=$(ECO_ACTIVITY_CONFIG) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_130_OUT=$(ECO_130_SIGNOFF_OUT) POWER_ROOT=$(ECO_BUILD) \
  KIT_OUT=$(ECO_BUILD)/kit SPARE_MODE=eco HANDOFF=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work \
  HANDOFF_STAMPS="eco eco_gds"
ECO_CHECKS := check_utilization check_clock scan_flush xcheck bench_kit check_hold_cells check_skew spare_report \
  check_em check_em_130 check_em_130_fast

.PHONY: eco_checks eco_power eco_power_split eco_handoff
eco_checks: eco_sources
	@failed=; \
	for check in $(ECO_CHECKS); do \
	  echo "eco_checks: $$check"; \
	  $(MAKE) --no-print-directory $(ECO_VARS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_checks: failed:$$failed"; exit 1; fi; \
	echo "eco_checks: every check passed on the ECO layout"

# the read element at slow and fast and every activity at typical, at both grades; then the split,
# which takes the typical corner from the ECO's sign-off folders
eco_power: eco_sources
	@failed=; \
	for grade in 115 130; do \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    $(MAKE) --no-print-directory $(ECO_VARS) power_read POWER_GRADE=$$grade POWER_CORNER=$$corner || failed="$$failed read_$${grade}_$$corner"; \
	  done; \
	  $(MAKE) --no-print-directory $(ECO_VARS) power_modes POWER_GRADE=$$grade || failed="$$failed modes_$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_power: failed:$$failed"; exit 1; fi

eco_power_split:
	@failed=; \
	for grade in 115 130; do \
	  $(MAKE) --no-print-directory $(ECO_VARS) power_split POWER_GRADE=$$grade || failed="$$failed split_$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_power_split: failed:$$failed"; exit 1; fi

eco_handoff: eco_sources
	$(MAKE) --no-print-directory $(ECO_VARS) handoff

# close-up of the change on the ECO layout, for doc/
.PHONY: eco_picture
eco_picture: $(ECO_LAYOUT)/eco.stamp
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def PICTURE=$(ECO_BUILD)/eco_closeup.png \
	  SPARES="$$(sed -n 's/^  \(spare_[^ ]*\) sg13g2_.* drives .*/\1/p' $(ECO_REPORTS)/7_final_changes.txt)" \
	  $(RUN_OPENROAD) scripts/eco_picture.tcl
	convert $(ECO_BUILD)/eco_closeup.png -resize 1000x -colors 128 PNG8:doc/eco_$(ECO).png

# The ECO spare report seen to fail: one used spare's input put back on a tie (SPARE_BAD_CELL names a
# spare that the change uses, and its input A)
SPARE_BAD := $(ECO_BUILD)/spare_eco_bad
SPARE_BAD_CELL ?= spare_sched0_xor2_1_20
.PHONY: spare_eco_bad
spare_eco_bad: $(ECO_LAYOUT)/eco.stamp
	mkdir -p $(SPARE_BAD) && rm -f $(SPARE_BAD)/spare_report.txt
	SPARE=$(SPARE_BAD_CELL) ODB=$(ECO_FINAL).odb BAD_ODB=$(SPARE_BAD)/7_final.odb $(RUN_LAYOUT) tests/cases/spare_eco_bad.tcl
	STAGE=final ODB=$(SPARE_BAD)/7_final.odb $(RUN_LAYOUT) scripts/check_utilization.tcl > $(SPARE_BAD)/spare_utilization.txt
	! SPARE_MODE=eco UTILIZATION=$(SPARE_BAD)/spare_utilization.txt REPORT=$(SPARE_BAD)/spare_report.txt \
	  SPARES_TSV=$(SPARE_BAD)/spares.tsv ODB=$(SPARE_BAD)/7_final.odb $(RUN_LAYOUT) scripts/spare_report.tcl
	test "$$(grep -c '^FAIL' $(SPARE_BAD)/spare_report.txt)" = 1
	grep -q '^FAIL used spare $(SPARE_BAD_CELL) has input A still on tie net' $(SPARE_BAD)/spare_report.txt

# The join seen to fail: a held route with one Metal4 shape on a joined net
ECO_JOIN_BAD := $(ECO_BUILD)/eco_join_bad
.PHONY: eco_join_bad
eco_join_bad: $(ECO_LAYOUT)/eco.stamp
	rm -rf $(ECO_JOIN_BAD) && mkdir -p $(ECO_JOIN_BAD) && cp -r $(ECO_WORK) $(ECO_JOIN_BAD)/work
	ECO_WORK=$(ECO_JOIN_BAD)/work $(RUN_LAYOUT) tests/cases/eco_join_bad.tcl
	! ECO_WORK=$(ECO_JOIN_BAD)/work REPORTS=$(ECO_JOIN_BAD) LAYOUT_OUT=$(ECO_JOIN_BAD)/7_final.odb \
	  $(RUN_LAYOUT) flow/eco_join.tcl > $(ECO_JOIN_BAD)/join.log 2>&1
	grep "its shapes on the held layers changed" $(ECO_JOIN_BAD)/join.log
