# Implementation flow through placement (OpenROAD-flow-scripts), included by the top Makefile;
# make -f mk/flow.mk TARGET also works alone.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow

FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tss/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/tss/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/tss/$(FLOW_VARIANT)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(THREADS)
ORFS = $(call orfs,$(FLOW_VARIANT))

.PHONY: synth floorplan place flow-ci-place flow-check flow-report flow-clean

synth:
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(FLOW_REPORTS)/synth_stat.txt | head -2

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CI's placement, in a variant of its own so that make signoff never takes it for the full one
CI_RESULTS := $(FLOW_WORK)/results/asap7/tss/ci
CI_LOGS := $(FLOW_WORK)/logs/asap7/tss/ci

flow-ci-place:
	$(call orfs,ci) 3_3_place_gp

# What CI runs: its own placement, then in one session the floorplan and scan targets and each
# SDC against that database (unconstrained endpoints, names that match nothing, macros, supply),
# then the spare cells. A warning while an SDC is read fails the check.
CI_DB := $(CI_RESULTS)/3_3_place_gp.odb
CI_SDCS := $(addprefix $(FLOW_ROOT)/flow/constraints/,tss.sdc tss_func.sdc tss_shift.sdc)
CI_SPARE_CHECK := scripts/own/spare_check.py

flow-check: flow-ci-place
	@$(call orfs,ci) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		TSS_CHECK_DB=$(CI_DB) TSS_CHECK_SDCS="$(CI_SDCS)" >/dev/null; status=$$?; \
	log=$(CI_LOGS)/check_place.log; \
	grep -E "^(ok|MISS|note) |^     " $$log; \
	if awk '/^TSS-SDC-BEGIN/ { sdc = $$2 } /^TSS-SDC-END/ { sdc = "" } \
		sdc != "" && /WARNING|ERROR|Warning|Error/ { print sdc ": " $$0; found = 1 } END { exit !found }' $$log; then \
		echo "flow-check: an SDC warns while it is read"; status=1; fi; \
	grep -q "^check_place: " $$log || { tail -20 $$log; status=1; }; \
	grep -q "^check_place: clean" $$log || status=1; \
	exit $$status
	@test -s $(FLOW_ROOT)/$(CI_SPARE_CHECK) || { echo "flow-check: $(CI_SPARE_CHECK) is missing"; exit 1; }
	cd $(FLOW_ROOT) && OWN_DB=$(CI_DB) OWN_SPARE_STAGE=global THREADS=$(THREADS) scripts/own/run_tcl.sh spare_check

# Placed timing by clock, size and Vt mix, into the run's reports folder
flow-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		TSS_CHECK_DB=$(FLOW_RESULTS)/3_place.odb >/dev/null
	@cat $(FLOW_REPORTS)/place_summary.txt

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/tss/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/tss/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/tss/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/tss/$(FLOW_VARIANT)
