# Symi-TSS block build: simulation, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci

help:
	@echo "make sim | model | model-test | synth | size | place | ci | signoff | views"
	@echo "make eco-src | eco-design | eco-sim | eco-model-test | patch-synth (release 2.1, the patched copy)"

# what CI runs on every landing
ci:
	bash scripts/ci.sh

# Every result from a clean checkout: placement, clock tree, routing, two ECO rounds on the routed
# database, GDS and the hand-off views, then the sign-off run, the project's own checks and the
# hand-off checks. Any of them failing fails the target; all of them always run.
# The second ECO round repairs timing on the first round's routed result: a tree net that the
# first round splits moves its far loads' clock, which that round's repair did not see.
RELEASE_VARIANT ?= release
RELEASE_LAYOUT = $(RELEASE_VARIANT)_eco2
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory place FLOW_VARIANT=base THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco BACKEND_FROM=base ECO_FROM=$(RELEASE_VARIANT) BACKEND_VARIANT=$(RELEASE_VARIANT)_eco
	$(MAKE) --no-print-directory eco ECO_FROM=$(RELEASE_VARIANT)_eco BACKEND_VARIANT=$(RELEASE_LAYOUT) \
		TSS_ECO_CLOCK_SLEW_TARGET=
	$(MAKE) --no-print-directory views BACKEND_VARIANT=$(RELEASE_LAYOUT)
	@status=0; \
	signoff run signoff/tss.toml -D layout=$(RELEASE_LAYOUT) -D synth=build/flow/results/asap7/tss/base/1_2_yosys.v \
		-j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_VARIANT=$(RELEASE_LAYOUT) \
		OWN_SYNTH_NETLIST=build/flow/results/asap7/tss/base/1_2_yosys.v \
		OWN_FLOORPLAN_DB=build/flow/results/asap7/tss/base/2_floorplan.odb \
		OWN_SCAN_REPORT=build/flow/reports/asap7/tss/base/scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(RELEASE_LAYOUT) \
		HANDOFF_SIGNOFF=build/signoff/tss/report.json || status=1; \
	exit $$status
