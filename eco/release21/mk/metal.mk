# Release 2.1: metal-only ECO on release 2.0's final database (layout release_eco2)
METAL_VARIANT ?= release21
METAL_FROM ?= release_eco2
METAL_THREADS ?= $(BACKEND_THREADS)
METAL_WORK := $(CURDIR)/build/flow
METAL_SOURCE = $(METAL_WORK)/results/asap7/tss/$(METAL_FROM)
METAL_RESULTS = $(METAL_WORK)/results/asap7/tss/$(METAL_VARIANT)
METAL_LOGS = $(METAL_WORK)/logs/asap7/tss/$(METAL_VARIANT)
METAL_SCAN_REPORT ?= $(METAL_WORK)/reports/asap7/tss/base/scan_chains.rpt
METAL_ORFS = $(MAKE) --no-print-directory -f $(or $(FLOW_HOME),/opt/orfs/flow)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(METAL_WORK) FLOW_VARIANT=$(METAL_VARIANT) \
	NUM_CORES=$(METAL_THREADS) TSS_METAL_PATCH=$(CURDIR)/eco/metal/host_error.v \
	TSS_METAL_BINDINGS=$(CURDIR)/eco/metal/host_error.tsv TSS_METAL_PREFIX=host_error \
	TSS_METAL_SCAN_REPORT=$(METAL_SCAN_REPORT)

.PHONY: metal-eco metal-picture

# The patch takes free spares and changes only connections. Detailed routing runs without
# antenna repair, since its diodes would be new cells, and no filler step runs, since the start's
# fill stays. The hold-buffer check reads every repair's log, so the source's tree, route and
# ECO logs come along, the ECO logs under their variant's name.
metal-eco:
	test -s $(METAL_SOURCE)/6_final.odb -a -s $(METAL_SOURCE)/6_final.sdc -a -s $(METAL_SCAN_REPORT)
	rm -rf $(METAL_RESULTS) $(METAL_LOGS)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $(METAL_WORK)/logs/asap7/tss/$(METAL_FROM)/4_*.log $(METAL_WORK)/logs/asap7/tss/$(METAL_FROM)/5_1_grt.log $(METAL_LOGS)/
	cp $(METAL_WORK)/logs/asap7/tss/$(METAL_FROM)/6_0_*_eco*.log $(METAL_LOGS)/
	for log in $(METAL_WORK)/logs/asap7/tss/$(METAL_FROM)/6_0_eco*.log; do \
		cp $$log $(METAL_LOGS)/6_0_$(METAL_FROM)_$$(basename $$log | cut -c5-); \
	done
	cp $(METAL_SOURCE)/6_final.odb $(METAL_RESULTS)/6_0_metal_start.odb
	cp $(METAL_SOURCE)/6_final.sdc $(METAL_RESULTS)/6_0_metal_start.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal
	test -s $(METAL_RESULTS)/5_1_grt.odb
	# A pin without access point (DRT-1231) stops the route: its net loses its wire, and the
	# route runs again, at most three times.
	for round in 1 2 3 4; do \
		$(METAL_ORFS) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 && break; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(METAL_LOGS)/5_2_route.log \
			> $(METAL_RESULTS)/5_2_route_no_access.txt; \
		test -s $(METAL_RESULTS)/5_2_route_no_access.txt || exit 1; \
		cp $(METAL_LOGS)/5_2_route.log $(METAL_LOGS)/5_2_route_try$$round.log; \
		$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_metal_access$$round \
			TSS_ECO_NO_ACCESS=$(METAL_RESULTS)/5_2_route_no_access.txt || exit 1; \
	done
	test $(METAL_RESULTS)/5_2_route.odb -nt $(METAL_RESULTS)/5_1_grt.odb
	cp $(METAL_RESULTS)/5_2_route.odb $(METAL_RESULTS)/5_route.odb
	cp $(METAL_RESULTS)/5_1_grt.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_ORFS) do-finish
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_report.tcl RUN_LOG_NAME_STEM=6_0_metal_report
	$(METAL_ORFS) do-gds

# Picture of the used spares and their wires, for the run record
METAL_PICTURE ?= runs/tss_metal_$(METAL_VARIANT).png
metal-picture:
	openroad -python -exit -no_splash scripts/metal_picture.py $(METAL_RESULTS)/6_final.odb \
		$(METAL_RESULTS)/used_spares.tsv $(METAL_PICTURE)
