# Release runs in stages, and the identity of a layout against a recorded digest

# A stage (scripts/stage.sh) is skipped when the content of its inputs, its command line and the
# tools are as when it last passed and its outputs exist, so a run stopped at the end of a session
# goes on from the stage where it stopped. Each stage's inputs are the sources and settings that
# its tools read and the results of the stage before it.
STAGE := scripts/stage.sh
STAGE_WORK := build/flow
STAGE_RESULTS := $(STAGE_WORK)/results/asap7/tss
STAGE_TOOLS = $(shell openroad -version 2>&1 | head -1) $(shell yosys -V 2>&1 | head -1)
STAGE_ORFS = $(or $(FLOW_HOME),/opt/orfs/flow)/Makefile $(or $(FLOW_HOME),/opt/orfs/flow)/scripts \
	$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# results of a variant, and the patterns of its results, logs and reports
stage_results = $(addprefix $(STAGE_RESULTS)/$(1)/,$(2))
stage_files = $(foreach kind,results logs reports,$(foreach pattern,$(2),$(STAGE_WORK)/$(kind)/asap7/tss/$(1)/$(pattern)))
stage_variant = $(foreach kind,results logs reports objects,$(STAGE_WORK)/$(kind)/asap7/tss/$(1))

# Flow inputs by stage. A script added for a metal-only ECO is read by that ECO's stage alone.
PLACE_INPUTS = rtl rtl_models mk/flow.mk flow/config.mk flow/constraints $(STAGE_ORFS) \
	$(addprefix flow/scripts/,pins.tcl macros.tcl scan_swap.tcl tapcell.tcl pdn.tcl global_place_post.tcl \
	scan_stitch.tcl spare_cells.tcl place_repair.tcl supply_connect.tcl)
BACKEND_INPUTS = mk/backend.mk flow/config.mk flow/backend.mk flow/constraints flow/skew_schedule.tsv $(STAGE_ORFS) \
	$(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl skew_trim.tcl sram_clock.tcl eco_procs.tcl \
	scan_order.tcl cts_report.tcl)
ECO_INPUTS = $(BACKEND_INPUTS) flow/scripts/eco.tcl flow/scripts/eco_swap.tcl scripts/route_retry.sh
VIEWS_INPUTS = mk/backend.mk flow/constraints flow/scripts/final_views.tcl scripts/own/own.tcl
FINAL_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds
VIEWS_FILES = tss.gds tss.lef tss.v tss_func.sdc tss_shift.sdc tss_slow.lib tss_fast.lib tss_slow.spef tss_fast.spef

# Release 3.0's layout: the base placement, the tree, routing and finish of RELEASE_VARIANT, then
# two ECO rounds on the routed database, the first in RELEASE_ECO1 and the second giving the final
# layout RELEASE_LAYOUT. Each ECO round starts again from its source's final database.
RELEASE_LAYOUT ?= release30
RELEASE_VARIANT = $(RELEASE_LAYOUT)_route
RELEASE_ECO1 = $(RELEASE_LAYOUT)_eco1

.PHONY: release-layout
release-layout:
	$(STAGE) synth -k "$(STAGE_TOOLS)" -i "$(PLACE_INPUTS)" \
		-o "$(call stage_results,base,1_synth.odb 1_synth.sdc 1_2_yosys.v)" \
		-c "$(call stage_files,base,1_* synth_*) $(call stage_results,base,mem*.json clock_period.txt) \
			$(STAGE_WORK)/objects/asap7/tss/base" \
		-- $(MAKE) --no-print-directory synth FLOW_VARIANT=base THREADS=$(THREADS)
	$(STAGE) floorplan -k "$(STAGE_TOOLS)" -i "$(PLACE_INPUTS) $(call stage_results,base,1_synth.odb 1_synth.sdc)" \
		-o "$(call stage_results,base,2_floorplan.odb 2_floorplan.sdc)" -c "$(call stage_files,base,2_*)" \
		-- $(MAKE) --no-print-directory floorplan FLOW_VARIANT=base THREADS=$(THREADS)
	$(STAGE) place -k "$(STAGE_TOOLS)" -i "$(PLACE_INPUTS) $(call stage_results,base,2_floorplan.odb 2_floorplan.sdc)" \
		-o "$(call stage_results,base,3_place.odb 3_place.sdc) $(STAGE_WORK)/reports/asap7/tss/base/scan_chains.rpt" \
		-c "$(call stage_files,base,3_* scan_chains.rpt)" \
		-- $(MAKE) --no-print-directory place FLOW_VARIANT=base THREADS=$(THREADS)
	$(STAGE) cts -k "$(STAGE_TOOLS)" -i "$(BACKEND_INPUTS) $(call stage_results,base,3_place.odb 3_place.sdc)" \
		-o "$(call stage_results,$(RELEASE_VARIANT),4_cts.odb 4_cts.sdc) $(STAGE_WORK)/reports/asap7/tss/$(RELEASE_VARIANT)/scan_chains.rpt" \
		-c "$(call stage_variant,$(RELEASE_VARIANT))" \
		-- $(MAKE) --no-print-directory cts BACKEND_FROM=base BACKEND_VARIANT=$(RELEASE_VARIANT) BACKEND_THREADS=$(BACKEND_THREADS)
	$(STAGE) route -k "$(STAGE_TOOLS)" -i "$(BACKEND_INPUTS) $(call stage_results,$(RELEASE_VARIANT),4_cts.odb 4_cts.sdc)" \
		-o "$(call stage_results,$(RELEASE_VARIANT),5_route.odb 5_route.sdc)" \
		-c "$(call stage_files,$(RELEASE_VARIANT),5_*) $(call stage_results,$(RELEASE_VARIANT),route.guide output_guide.mod updated_clks.sdc)" \
		-- $(MAKE) --no-print-directory route BACKEND_VARIANT=$(RELEASE_VARIANT) BACKEND_THREADS=$(BACKEND_THREADS)
	$(STAGE) final -k "$(STAGE_TOOLS)" -i "$(BACKEND_INPUTS) $(call stage_results,$(RELEASE_VARIANT),5_route.odb 5_route.sdc)" \
		-o "$(call stage_results,$(RELEASE_VARIANT),$(FINAL_FILES))" -c "$(call stage_files,$(RELEASE_VARIANT),6_*)" \
		-- $(MAKE) --no-print-directory final BACKEND_VARIANT=$(RELEASE_VARIANT) BACKEND_THREADS=$(BACKEND_THREADS)
	$(STAGE) eco1 -k "$(STAGE_TOOLS)" -i "$(ECO_INPUTS) $(call stage_results,$(RELEASE_VARIANT),$(FINAL_FILES)) \
			$(STAGE_WORK)/logs/asap7/tss/$(RELEASE_VARIANT)/[45]_*.log $(STAGE_WORK)/reports/asap7/tss/$(RELEASE_VARIANT)/scan_chains.rpt" \
		-o "$(call stage_results,$(RELEASE_ECO1),$(FINAL_FILES)) $(STAGE_WORK)/reports/asap7/tss/$(RELEASE_ECO1)/scan_chains.rpt" \
		-c "$(call stage_variant,$(RELEASE_ECO1))" \
		-- $(MAKE) --no-print-directory eco BACKEND_FROM=base ECO_FROM=$(RELEASE_VARIANT) \
			BACKEND_VARIANT=$(RELEASE_ECO1) BACKEND_THREADS=$(BACKEND_THREADS)
	$(STAGE) eco2 -k "$(STAGE_TOOLS)" -i "$(ECO_INPUTS) $(call stage_results,$(RELEASE_ECO1),$(FINAL_FILES)) \
			$(STAGE_WORK)/logs/asap7/tss/$(RELEASE_ECO1)/[456]_*.log $(STAGE_WORK)/reports/asap7/tss/$(RELEASE_ECO1)/scan_chains.rpt" \
		-o "$(call stage_results,$(RELEASE_LAYOUT),$(FINAL_FILES)) $(STAGE_WORK)/reports/asap7/tss/$(RELEASE_LAYOUT)/scan_chains.rpt" \
		-c "$(call stage_variant,$(RELEASE_LAYOUT))" \
		-- $(MAKE) --no-print-directory eco ECO_FROM=$(RELEASE_ECO1) BACKEND_VARIANT=$(RELEASE_LAYOUT) \
			TSS_ECO_CLOCK_SLEW_TARGET= BACKEND_THREADS=$(BACKEND_THREADS)

# Base identity: the digest of a layout (every instance with its master, place, orientation and
# status, fill and taps included, every connection, pin and wire) against a recorded digest, by
# default release 2.0's layout against the digest of its own release run. IDENTITY_REFERENCE
# names a folder of the recorded database's listings, when at hand, for a short diff of the first
# differing lines.
IDENTITY_DB ?= $(STAGE_RESULTS)/release_eco2/6_final.odb
IDENTITY_RECORD ?= runs/release20/layout_digest.txt
IDENTITY_OUT ?= build/identity/$(notdir $(patsubst %/,%,$(dir $(IDENTITY_DB))))
IDENTITY_REFERENCE ?=

.PHONY: base-identity
base-identity:
	test -s $(IDENTITY_DB) -a -s $(IDENTITY_RECORD)
	rm -rf $(IDENTITY_OUT) && mkdir -p $(dir $(IDENTITY_OUT))
	openroad -python -exit -no_splash -threads 1 scripts/own/layout_digest.py $(IDENTITY_DB) $(IDENTITY_OUT) \
		$(IDENTITY_DB) > $(IDENTITY_OUT).log 2>&1 || { tail -20 $(IDENTITY_OUT).log; exit 1; }
	python3 scripts/own/layout_digest.py --compare $(IDENTITY_RECORD) $(IDENTITY_OUT)/layout_digest.txt \
		$(IDENTITY_REFERENCE)
