# Back end from the placed database: clock tree, routing, final layout, hand-off views, sign-off.
# The variant starts from a copy of a placed variant (BACKEND_FROM) and runs each ORFS stage on
# the previous stage's result.
BACKEND_VARIANT ?= release
BACKEND_FROM ?= base
BACKEND_THREADS ?= 8
BACKEND_CONFIG := $(CURDIR)/flow/backend.mk
BACKEND_WORK := $(CURDIR)/build/flow
BACKEND_RESULTS := $(BACKEND_WORK)/results/asap7/tss/$(BACKEND_VARIANT)
BACKEND_LOGS := $(BACKEND_WORK)/logs/asap7/tss/$(BACKEND_VARIANT)
BACKEND_VIEWS := $(BACKEND_WORK)/views/$(BACKEND_VARIANT)
BACKEND_ORFS = $(MAKE) --no-print-directory -f $(or $(FLOW_HOME),/opt/orfs/flow)/Makefile \
	DESIGN_CONFIG=$(BACKEND_CONFIG) WORK_HOME=$(BACKEND_WORK) FLOW_VARIANT=$(BACKEND_VARIANT) \
	NUM_CORES=$(BACKEND_THREADS)

.PHONY: backend-start cts route final eco views picture signoff-full

# placed database of the source variant
backend-start:
	mkdir -p $(BACKEND_RESULTS)
	cp -p $(BACKEND_WORK)/results/asap7/tss/$(BACKEND_FROM)/3_place.odb \
		$(BACKEND_WORK)/results/asap7/tss/$(BACKEND_FROM)/3_place.sdc $(BACKEND_RESULTS)/

cts:
	test -s $(BACKEND_RESULTS)/3_place.odb || $(MAKE) --no-print-directory -f mk/backend.mk backend-start
	$(BACKEND_ORFS) do-4_1_cts
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair \
		TSS_TREE_DB=4_1_cts.odb

route:
	test -s $(BACKEND_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory -f mk/backend.mk cts
	# Hold is repaired over the tree with a margin; at global route only what misses outright.
	$(BACKEND_ORFS) HOLD_SLACK_MARGIN=0 do-5_1_grt
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	test -s $(BACKEND_RESULTS)/5_route.odb || $(MAKE) --no-print-directory -f mk/backend.mk route
	$(BACKEND_ORFS) do-finish
	$(BACKEND_ORFS) do-gds

# Routed-database ECO of a final variant (ECO_FROM): port buffers, slew and hold on the source's
# final parasitics, an incremental global route of the changed nets, then the flow's detailed
# routing over the kept wires, a Vt swap for slew on the routed wires (eco_swap.tcl), the final
# report and the GDS
ECO_FROM ?= release
ECO_SOURCE = $(BACKEND_WORK)/results/asap7/tss/$(ECO_FROM)
eco:
	test -s $(ECO_SOURCE)/6_1_fill.odb || $(MAKE) --no-print-directory -f mk/backend.mk final \
		BACKEND_FROM=$(BACKEND_FROM) BACKEND_VARIANT=$(ECO_FROM)
	mkdir -p $(BACKEND_RESULTS) $(BACKEND_LOGS)
	# The hold-buffer check reads every repair's log, so the source's tree and route logs come along.
	cp $(BACKEND_WORK)/logs/asap7/tss/$(ECO_FROM)/4_*.log $(BACKEND_WORK)/logs/asap7/tss/$(ECO_FROM)/5_1_grt.log \
		$(BACKEND_LOGS)/
	# The chain table of the tree stage's re-order comes along for the scan shift check.
	mkdir -p $(BACKEND_WORK)/reports/asap7/tss/$(BACKEND_VARIANT)
	cp $(BACKEND_WORK)/reports/asap7/tss/$(ECO_FROM)/scan_chains.rpt $(BACKEND_WORK)/reports/asap7/tss/$(BACKEND_VARIANT)/
	# A second round on an ECO variant brings its source's ECO logs along, under the source's name.
	for log in $(BACKEND_WORK)/logs/asap7/tss/$(ECO_FROM)/6_0_eco*.log; do \
		test ! -e $$log || cp $$log $(BACKEND_LOGS)/6_0_$(ECO_FROM)_$$(basename $$log | cut -c5-); \
	done
	cp $(ECO_SOURCE)/6_1_fill.odb $(BACKEND_RESULTS)/6_0_eco_start.odb
	cp $(ECO_SOURCE)/6_1_fill.sdc $(BACKEND_RESULTS)/6_0_eco_start.sdc
	cp $(ECO_SOURCE)/6_final.spef $(BACKEND_RESULTS)/6_0_eco_start.spef
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(BACKEND_RESULTS)/5_1_grt.odb
	scripts/route_retry.sh $(BACKEND_RESULTS) $(BACKEND_LOGS) 6_0_eco_access $(BACKEND_ORFS)
	$(BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap
	test -s $(BACKEND_RESULTS)/6_1_fill.odb -a $(BACKEND_RESULTS)/6_1_fill.odb -nt $(BACKEND_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-6_report
	$(BACKEND_ORFS) do-gds

# Hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode.
# Each Liberty view is written in a session of its own, since a session with several corners
# loaded gives the fast view the slow clock-to-output.
views:
	test -s $(BACKEND_RESULTS)/6_final.odb || $(MAKE) --no-print-directory -f mk/backend.mk final
	mkdir -p $(BACKEND_VIEWS)
	cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_VIEWS)/tss.gds
	cp $(BACKEND_RESULTS)/6_final.v $(BACKEND_VIEWS)/tss.v
	cp flow/constraints/tss_func.sdc flow/constraints/tss_shift.sdc $(BACKEND_VIEWS)/
	for corner in slow fast; do \
		TSS_CONSTRAINTS=flow/constraints TSS_VIEW_CORNER=$$corner TSS_VIEWS=$(BACKEND_VIEWS) TSS_FINAL_DB=$(BACKEND_RESULTS)/6_final.odb \
			openroad -exit -no_splash -threads $(BACKEND_THREADS) flow/scripts/final_views.tcl \
			> $(BACKEND_LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(BACKEND_VIEWS)

# README picture: the final report's placement view, halved (ImageMagick)
BACKEND_PICTURE ?= runs/tss_final_$(BACKEND_VARIANT).png
picture:
	convert $(BACKEND_WORK)/reports/asap7/tss/$(BACKEND_VARIANT)/final_placement.webp.png \
		-resize 50% -colors 32 $(BACKEND_PICTURE)

# Full sign-off on the final database, in the background (signoff/tss.toml names the files)
signoff-full:
	mkdir -p build/signoff
	nohup signoff run signoff/tss.toml --out build/signoff/full -j $(BACKEND_THREADS) \
		> build/signoff/full.log 2>&1 &
	@echo "signoff: build/signoff/full.log"
