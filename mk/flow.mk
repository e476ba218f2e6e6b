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
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place flow-check flow-report flow-clean

synth:
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(FLOW_REPORTS)/synth_stat.txt | head -2

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# What CI runs: synthesis to detailed placement, then the floorplan and scan targets, and each
# SDC against the placed database (unconstrained endpoints, names that match nothing, legality,
# supply). A warning while an SDC is read fails the check.
flow-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		TSS_CHECK_DB=$(FLOW_RESULTS)/3_place.odb
	@grep -q "check_floorplan: all targets held" $(FLOW_LOGS)/check_floorplan.log
	@for mode in tss tss_func tss_shift; do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
			TSS_CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
			TSS_CHECK_SDC=$(FLOW_ROOT)/flow/constraints/$$mode.sdc >/dev/null || exit 1; \
		log=$(FLOW_LOGS)/check_place_$$mode.log; \
		grep -q "check_place: clean" $$log || { grep "MISS" $$log; exit 1; }; \
		if sed -n '/TSS-SDC-BEGIN/,/TSS-SDC-END/p' $$log | grep -E "WARNING|ERROR|Warning|Error"; then \
			echo "flow-check: $$mode.sdc warns while it is read"; exit 1; fi; \
		echo "flow-check: $$mode.sdc clean"; \
	done

# Placed timing by clock, size and Vt mix, into the run's reports folder
flow-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		TSS_CHECK_DB=$(FLOW_RESULTS)/3_place.odb >/dev/null
	@cat $(FLOW_REPORTS)/place_summary.txt

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/tss/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/tss/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/tss/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/tss/$(FLOW_VARIANT)
