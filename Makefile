# Symi-TSS block build: simulation, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci

help:
	@echo "make sim | model | model-test | synth | size | place | ci | signoff | signoff-2.0 | base-identity | views"
	@echo "make eco-src | eco-design | eco-sim | eco-model-test | patch-synth | metal-eco | metal-picture (release 2.1)"

# what CI runs on every landing
ci:
	bash scripts/ci.sh

# Release 2.1 from a clean checkout: release 2.0's layout rebuilt by its own commands, its
# identity with release 2.0's recorded digest, the patched copy and its synthesis, the metal-only
# ECO (layout release21) and its views, then the sign-off run, the project's own checks and the
# hand-off checks. A layout stage that fails stops the run, and so does a rebuilt base that
# differs from release 2.0's digest, since the ECO is made for that layout alone. Every check
# after the ECO runs, and any failure fails the target. Stages whose inputs are unchanged since
# they passed are skipped (mk/release.mk), and build/stages.log gets a line for each stage.
SIGNOFF_ARGS ?=
SIGNOFF21_OUT := build/signoff/tss21
PATCHED_SYNTH := build/flow/results/asap7/tss/patched/1_2_yosys.v
BASE_FLOORPLAN := build/flow/results/asap7/tss/base/2_floorplan.odb
RELEASE21 := release21

.PHONY: signoff signoff-2.0 signoff-start
signoff-start:
	@mkdir -p build && printf '%-16s %-8s %s  commit %s, THREADS=%s BACKEND_THREADS=%s\n' make started \
		"$$(date -u +%FT%TZ)" "$$(git rev-parse --short HEAD)" $(THREADS) $(BACKEND_THREADS) >> build/stages.log

signoff: signoff-start
	$(MAKE) --no-print-directory release20-layout
	@status=0; \
	$(STAGE) base-identity -a -- $(MAKE) --no-print-directory base-identity IDENTITY_REFERENCE=$(IDENTITY_REFERENCE) \
		|| exit 1; \
	$(STAGE) patched -k "$(STAGE_TOOLS)" \
		-i "eco tb model tests design.json mk/eco.mk $(wildcard scripts/eco) $(PLACE_INPUTS)" \
		-o "build/eco/design.json $(PATCHED_SYNTH)" -c "build/eco/src build/eco/design.json $(call stage_variant,patched)" \
		-- $(MAKE) --no-print-directory eco-design patch-synth THREADS=$(THREADS) || exit 1; \
	$(STAGE) metal-eco -k "$(STAGE_TOOLS)" \
		-i "eco/metal flow mk/metal.mk $(STAGE_ORFS) $(call stage_results,$(RELEASE_LAYOUT),$(FINAL_FILES)) \
			$(STAGE_WORK)/logs/asap7/tss/$(RELEASE_LAYOUT)/[456]_*.log $(STAGE_WORK)/reports/asap7/tss/base/scan_chains.rpt" \
		-o "$(call stage_results,$(RELEASE21),$(FINAL_FILES) used_spares.tsv scan_chains.rpt)" \
		-c "$(call stage_variant,$(RELEASE21))" \
		-- $(MAKE) --no-print-directory metal-eco BACKEND_THREADS=$(BACKEND_THREADS) || exit 1; \
	$(STAGE) views21 -k "$(STAGE_TOOLS)" -i "$(VIEWS_INPUTS) $(call stage_results,$(RELEASE21),$(FINAL_FILES))" \
		-o "$(addprefix $(STAGE_WORK)/views/$(RELEASE21)/,$(VIEWS_FILES))" -c $(STAGE_WORK)/views/$(RELEASE21) \
		-- $(MAKE) --no-print-directory views BACKEND_VARIANT=$(RELEASE21) BACKEND_THREADS=$(BACKEND_THREADS) || exit 1; \
	$(STAGE) signoff21 -a -- signoff run signoff/tss21.toml -D layout=$(RELEASE21) -j $(THREADS) \
		--out $(SIGNOFF21_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(STAGE) own-checks21 -a -- $(MAKE) --no-print-directory own-checks OWN_VARIANT=$(RELEASE21) \
		OWN_THREADS=$(OWN_THREADS) OWN_SYNTH_NETLIST=$(PATCHED_SYNTH) OWN_FLOORPLAN_DB=$(BASE_FLOORPLAN) \
		OWN_SCAN_REPORT=$(call stage_results,$(RELEASE21),scan_chains.rpt) \
		OWN_SPARE_USED=$(call stage_results,$(RELEASE21),used_spares.tsv) OWN_SIGNOFF=$(SIGNOFF21_OUT) || status=1; \
	$(STAGE) handoff21 -a -- $(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(RELEASE21) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SIGNOFF=$(SIGNOFF21_OUT)/report.json || status=1; \
	exit $$status

# Release 2.0's layout signed off as release 2.0's make signoff did it
signoff-2.0: signoff-start
	$(MAKE) --no-print-directory release20-layout
	$(STAGE) views20 -k "$(STAGE_TOOLS)" -i "$(VIEWS_INPUTS) $(call stage_results,$(RELEASE_LAYOUT),$(FINAL_FILES))" \
		-o "$(addprefix $(STAGE_WORK)/views/$(RELEASE_LAYOUT)/,$(VIEWS_FILES))" -c $(STAGE_WORK)/views/$(RELEASE_LAYOUT) \
		-- $(MAKE) --no-print-directory views BACKEND_VARIANT=$(RELEASE_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS)
	@status=0; \
	$(STAGE) signoff20 -a -- signoff run signoff/tss.toml -D layout=$(RELEASE_LAYOUT) \
		-D synth=build/flow/results/asap7/tss/base/1_2_yosys.v -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(STAGE) own-checks20 -a -- $(MAKE) --no-print-directory own-checks OWN_VARIANT=$(RELEASE_LAYOUT) \
		OWN_THREADS=$(OWN_THREADS) OWN_SYNTH_NETLIST=build/flow/results/asap7/tss/base/1_2_yosys.v \
		OWN_FLOORPLAN_DB=$(BASE_FLOORPLAN) OWN_SCAN_REPORT=build/flow/reports/asap7/tss/base/scan_chains.rpt || status=1; \
	$(STAGE) handoff20 -a -- $(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(RELEASE_LAYOUT) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SIGNOFF=build/signoff/tss/report.json || status=1; \
	exit $$status
