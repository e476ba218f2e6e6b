# Release 1.1: the functional ECO as a script on release 1.0's final database
# release_eco is release 1.0's final variant, as make signoff builds it from the unchanged 1.0
# sources; the ECO variant starts from a copy of its final database and parasitics.
PATCH_VARIANT ?= release11
PATCH_FROM ?= release_eco
PATCH_THREADS ?= $(BACKEND_THREADS)
PATCH_WORK := $(CURDIR)/build/flow
PATCH_SOURCE = $(PATCH_WORK)/results/asap7/tss/$(PATCH_FROM)
PATCH_RESULTS = $(PATCH_WORK)/results/asap7/tss/$(PATCH_VARIANT)
PATCH_LOGS = $(PATCH_WORK)/logs/asap7/tss/$(PATCH_VARIANT)
PATCH_ORFS = $(MAKE) --no-print-directory -f $(or $(FLOW_HOME),/opt/orfs/flow)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/patch.mk WORK_HOME=$(PATCH_WORK) FLOW_VARIANT=$(PATCH_VARIANT) \
	NUM_CORES=$(PATCH_THREADS)
PATCH_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,\
	-liberty $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz))

.PHONY: patch-cells patch-layout patch-route patch-finish

# The range check, mapped to SLVT cells at the slow corner and written as Tcl data. It lies on
# the path from the command register through the field checks to the phase register, which
# had about 400 ps to spare. Its compare is 15 bits wide, so it takes the fastest Vt and a
# Han-Carlson carry tree: with Yosys's ripple carry the path missed by 27 ps after every Vt swap
# (release11, development run 4), and the tree took 148 ps off the check alone.
patch-cells: build/eco/layout/range_check.tcl
build/eco/layout/range_check.tcl: eco/layout/range_check.sv flow/scripts/patch_cells.py mk/patch.mk
	mkdir -p build/eco/layout
	yosys -q -l build/eco/layout/range_check.log -p "read_verilog -sv $<; synth -top range_check -flatten -run begin:fine; \
		techmap -map +/choices/han-carlson.v -map +/techmap.v; synth -top range_check -flatten -run fine:; \
		abc $(PATCH_LIBERTY) -D 1250 -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; opt_clean -purge; \
		tee -o build/eco/layout/range_check_stat.txt stat $(PATCH_LIBERTY); write_json build/eco/layout/range_check.json"
	python3 flow/scripts/patch_cells.py build/eco/layout/range_check.json range_check eco11_range_ $@

# Patch, detailed route of the changed nets, fill and the final report (patch-route), then repair
# on the routed parasitics, the final report again and the GDS (patch-finish)
patch-layout: patch-route
	$(MAKE) --no-print-directory patch-finish

patch-route: patch-cells
	test -s $(PATCH_SOURCE)/6_final.odb -a -s $(PATCH_SOURCE)/6_final.spef
	mkdir -p $(PATCH_RESULTS) $(PATCH_LOGS)
	# The hold-buffer check reads every repair's log, so release 1.0's repair logs come along.
	cd $(PATCH_WORK)/logs/asap7/tss/$(PATCH_FROM) && cp 4_1_cts.log 4_2_cts_repair.log 5_1_grt.log 6_0_eco.log $(PATCH_LOGS)/
	cp $(PATCH_SOURCE)/6_final.odb $(PATCH_RESULTS)/6_0_patch_start.odb
	cp $(PATCH_SOURCE)/6_final.sdc $(PATCH_RESULTS)/6_0_patch_start.sdc
	cp $(PATCH_SOURCE)/6_final.spef $(PATCH_RESULTS)/6_0_patch_start.spef
	$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/patch_add.tcl RUN_LOG_NAME_STEM=6_0_patch
	test $(PATCH_RESULTS)/5_1_grt.odb -nt $(PATCH_RESULTS)/6_0_patch_start.odb
	# A pin without access point (DRT-1231) stops the route: its net loses its wire, and the
	# route runs again, at most three times (release 1.0's ECO script does that part).
	for round in 1 2 3 4; do \
		$(PATCH_ORFS) do-5_2_route && break; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(PATCH_LOGS)/5_2_route.log \
			> $(PATCH_RESULTS)/5_2_route_no_access.txt; \
		test -s $(PATCH_RESULTS)/5_2_route_no_access.txt || exit 1; \
		cp $(PATCH_LOGS)/5_2_route.log $(PATCH_LOGS)/5_2_route_try$$round.log; \
		$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_patch_access$$round \
			TSS_ECO_NO_ACCESS=$(PATCH_RESULTS)/5_2_route_no_access.txt || exit 1; \
	done
	test $(PATCH_RESULTS)/5_2_route.odb -nt $(PATCH_RESULTS)/5_1_grt.odb
	$(PATCH_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish

patch-finish:
	test -s $(PATCH_RESULTS)/6_final.odb -a -s $(PATCH_RESULTS)/6_final.spef
	# Repair on the routed parasitics. Hold buffers need a route of their nets: then the route,
	# fill and final report run again and repair looks once more.
	for round in 1 2; do \
		$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/patch_repair.tcl RUN_LOG_NAME_STEM=6_0_patch_repair$$round \
			|| exit 1; \
		test -e $(PATCH_RESULTS)/patch_reroute || break; \
		test $$round -lt 2 || { echo "patch-layout: hold still missed after two repairs"; exit 1; }; \
		$(PATCH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish || exit 1; \
	done
	test $(PATCH_RESULTS)/6_1_fill.odb -nt $(PATCH_RESULTS)/6_final.odb
	$(PATCH_ORFS) do-6_report
	# Vt swap for slew on the routed wires, as in release 1.0's ECO
	$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_patch_swap
	test $(PATCH_RESULTS)/6_1_fill.odb -nt $(PATCH_RESULTS)/6_final.odb
	$(PATCH_ORFS) do-6_report
	$(PATCH_ORFS) do-gds

.PHONY: patch-synth release-1.1

# Synthesis of the patched RTL, which the ECO's equivalence check compares with its netlist
PATCH_SYNTH_VARIANT ?= patched
patch-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(PATCH_SYNTH_VARIANT) THREADS=$(THREADS) \
		TSS_RTL="$$(ls $(CURDIR)/$(ECO_SRC_DIR)/rtl/*.sv | sort | tr '\n' ' ')"

# Release 1.1 from a clean checkout: release 1.0's final database from its own sources, the
# patched copy and its synthesis, the ECO, then its sign-off (release-1.1-signoff).
release-1.1:
	$(MAKE) --no-print-directory place FLOW_VARIANT=base THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco BACKEND_FROM=base ECO_FROM=release BACKEND_VARIANT=$(PATCH_FROM)
	$(MAKE) --no-print-directory eco-design
	$(MAKE) --no-print-directory patch-synth
	$(MAKE) --no-print-directory patch-layout
	$(MAKE) --no-print-directory release-1.1-signoff

# The ECO's sign-off on a built ECO layout, with its views and the own checks beside it (two
# threads each, so that the three fit the machine; none reads another's results), then the
# hand-off checks on the views and the sign-off's figures. Every part runs; any failure fails
# the target. It builds no layout: after a change to the bench or the patched copy alone, it
# follows make eco-design patch-synth on the kept layout.
RELEASE11_SIGNOFF = build/signoff/tss_eco
RELEASE11_LOGS = build/release11
.PHONY: release-1.1-signoff
release-1.1-signoff:
	test -s build/flow/results/asap7/tss/$(PATCH_VARIANT)/6_final.odb -a -s build/flow/results/asap7/tss/$(PATCH_VARIANT)/6_final.gds
	@mkdir -p $(RELEASE11_LOGS); status=0; \
	$(MAKE) --no-print-directory views BACKEND_VARIANT=$(PATCH_VARIANT) BACKEND_THREADS=2 \
		> $(RELEASE11_LOGS)/views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory own-checks OWN_VARIANT=$(PATCH_VARIANT) OWN_THREADS=2 \
		OWN_SYNTH_NETLIST=build/flow/results/asap7/tss/patched/1_2_yosys.v \
		OWN_FLOORPLAN_DB=build/flow/results/asap7/tss/base/2_floorplan.odb \
		OWN_SCAN_REPORT=build/flow/reports/asap7/tss/base/scan_chains.rpt > $(RELEASE11_LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/tss_eco.toml -D layout=$(PATCH_VARIANT) -D start=$(PATCH_FROM) -j $(THREADS) \
		--out $(RELEASE11_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; cat $(RELEASE11_LOGS)/own_checks.log; \
	if wait $$views; then \
		$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(PATCH_VARIANT) HANDOFF_MODEL_DIR=build/flow/views/$(PATCH_VARIANT) \
			HANDOFF_SIGNOFF=$(RELEASE11_SIGNOFF)/report.json || status=1; \
	else \
		status=1; tail -20 $(RELEASE11_LOGS)/views.log; echo "release-1.1: views failed, so the hand-off checks did not run"; \
	fi; \
	exit $$status
