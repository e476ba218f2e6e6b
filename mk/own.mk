# Own sign-off checks: targets that the signoff command does not measure
# Each check takes its database or netlist from a variable, so that it can run on an earlier stage
# (make own-vt-mix OWN_DB=build/flow/results/asap7/tss/base/3_place.odb).
# release 3.0's final layout, placed in the base variant
OWN_VARIANT ?= release30
OWN_THREADS ?= 4
OWN_RESULTS = build/flow/results/asap7/tss/$(OWN_VARIANT)
OWN_LOGS = build/flow/logs/asap7/tss/$(OWN_VARIANT)
OWN_REPORTS = build/flow/reports/asap7/tss/$(OWN_VARIANT)
OWN_BASE = build/flow/results/asap7/tss/base

OWN_DB ?= $(OWN_RESULTS)/6_final.odb
OWN_SCAN_DESIGN ?= $(OWN_RESULTS)/6_final.v
# The variant's chain table: the stitch report of a placed variant, the table that the tree stage
# writes after its re-order (carried into the ECO variants), or after a metal-only ECO its amended
# chain table (release21/scan_chains.rpt in the results)
OWN_SCAN_REPORT ?= $(OWN_REPORTS)/scan_chains.rpt
OWN_SYNTH_NETLIST ?= $(OWN_BASE)/1_2_yosys.v
OWN_FLOORPLAN_DB ?= $(OWN_BASE)/2_floorplan.odb
OWN_SCHEDULE ?= flow/skew_schedule.tsv
# Sign-off run whose extracted parasitics the clock checks take and whose power report cell_power
# reads (build/signoff/tss21 for release 2.1)
OWN_SIGNOFF ?= build/signoff/tss

# Release 3.0's bars: standard-cell power at TT on the workload, hold-buffer area, the SRAM clock
# gates that the clock checks must find, and the reach of the mac_clk and ring_clk spare flip-flops
# to an ungated leaf net of their domain
OWN_CELL_POWER_MW ?= 22.2
OWN_HOLD_AREA_UM2 ?= 615
OWN_SRAM_GATES ?= 12
OWN_SPARE_LEAF_UM ?= 40

OWN_CHECKS := own-scan-shift own-reset-x own-clock-tree own-hold-buffers own-vt-mix own-utilization own-clock-slew \
	own-spare own-cell-power
OWN_ENV = THREADS=$(OWN_THREADS) OWN_DB=$(OWN_DB)

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails when any of them fails.
own-checks:
	@mkdir -p build/own
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	cat $(addprefix build/own/,scan_shift/summary.txt reset_x/summary.txt clock_tree.txt hold_buffers.txt \
		vt_mix.txt utilization.txt clock_slew.txt spare_check.txt cell_power.txt) > build/own/summary.txt 2>/dev/null; \
	exit $$status

own-scan-shift:
	scripts/own/scan_shift.sh $(OWN_SCAN_DESIGN) $(OWN_SCAN_REPORT)

own-reset-x:
	scripts/own/reset_x.sh $(OWN_SYNTH_NETLIST)

own-clock-tree:
	THREADS=$(OWN_THREADS) OWN_SIGNOFF=$(OWN_SIGNOFF) OWN_SRAM_GATES=$(OWN_SRAM_GATES) \
		scripts/own/clock_tree.sh $(OWN_DB) $(OWN_SCHEDULE)

own-hold-buffers:
	$(OWN_ENV) OWN_LOGS=$(OWN_LOGS) OWN_HOLD_AREA_UM2=$(OWN_HOLD_AREA_UM2) scripts/own/run_tcl.sh hold_buffers

own-vt-mix:
	$(OWN_ENV) scripts/own/run_tcl.sh vt_mix

own-utilization:
	THREADS=$(OWN_THREADS) OWN_DB=$(OWN_FLOORPLAN_DB) scripts/own/run_tcl.sh utilization

own-clock-slew:
	THREADS=$(OWN_THREADS) OWN_SIGNOFF=$(OWN_SIGNOFF) OWN_SRAM_GATES=$(OWN_SRAM_GATES) scripts/own/clock_slew.sh $(OWN_DB)

# Spare cells of the final database; OWN_SPARE_STAGE=global for a database before detailed placement.
# After a metal-only ECO, OWN_SPARE_USED names its used-spare list (release21/used_spares.tsv in the
# results); empty, every spare must be free, as in release 2.0.
OWN_SPARE_STAGE ?= final
OWN_SPARE_USED ?=
own-spare:
	$(OWN_ENV) OWN_SPARE_STAGE=$(OWN_SPARE_STAGE) OWN_SPARE_USED=$(OWN_SPARE_USED) OWN_SPARE_LEAF_UM=$(OWN_SPARE_LEAF_UM) \
		scripts/own/run_tcl.sh spare_check

# Standard-cell power of the sign-off run on this layout: power_mw less macro_power_mw, and the
# same from its power report by instance
own-cell-power:
	$(OWN_ENV) OWN_SIGNOFF=$(OWN_SIGNOFF) OWN_CELL_POWER_MW=$(OWN_CELL_POWER_MW) python3 scripts/own/cell_power.py
