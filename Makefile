# Symi-TSS block build: simulation, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci

help:
	@echo "make sim | model | model-test | synth | size | place | ci | signoff | views | handoff | own-checks"

# what CI runs on every landing
ci:
	bash scripts/ci.sh

# The block from a clean checkout: synthesis, placement, tree, routing and finish, two ECO rounds
# on the routed database (layout release30), its views, then the sign-off run, the project's own
# checks and the hand-off checks. A layout stage that fails stops the run. Every check runs, and any
# failure fails the target. Stages whose inputs are unchanged since they passed are skipped
# (mk/release.mk), and build/stages.log gets a line for each stage.
SIGNOFF_ARGS ?=
BASE_FLOORPLAN := build/flow/results/asap7/tss/base/2_floorplan.odb

.PHONY: signoff signoff-start
signoff-start:
	@mkdir -p build && printf '%-16s %-8s %s  commit %s, THREADS=%s BACKEND_THREADS=%s\n' make started \
		"$$(date -u +%FT%TZ)" "$$(git rev-parse --short HEAD)" $(THREADS) $(BACKEND_THREADS) >> build/stages.log

signoff: signoff-start
	$(MAKE) --no-print-directory release-layout
	$(STAGE) views -k "$(STAGE_TOOLS)" -i "$(VIEWS_INPUTS) $(call stage_results,$(RELEASE_LAYOUT),$(FINAL_FILES))" \
		-o "$(addprefix $(STAGE_WORK)/views/$(RELEASE_LAYOUT)/,$(VIEWS_FILES))" -c $(STAGE_WORK)/views/$(RELEASE_LAYOUT) \
		-- $(MAKE) --no-print-directory views BACKEND_VARIANT=$(RELEASE_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS)
	@status=0; \
	$(STAGE) signoff -a -- signoff run signoff/tss.toml -D layout=$(RELEASE_LAYOUT) \
		-D synth=build/flow/results/asap7/tss/base/1_2_yosys.v -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(STAGE) own-checks -a -- $(MAKE) --no-print-directory own-checks OWN_VARIANT=$(RELEASE_LAYOUT) \
		OWN_THREADS=$(OWN_THREADS) OWN_SYNTH_NETLIST=build/flow/results/asap7/tss/base/1_2_yosys.v \
		OWN_FLOORPLAN_DB=$(BASE_FLOORPLAN) || status=1; \
	$(STAGE) handoff -a -- $(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(RELEASE_LAYOUT) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SIGNOFF=build/signoff/tss/report.json || status=1; \
	exit $$status
