# Power, SRAM accesses, clock gating, hold repair and cell area of a signed-off layout, and the
# expected saving of each release 3.0 lever (scripts/analysis). For release 2.1:
#   make -j3 analysis ANALYSIS_BUILD=/var/cache/tss-r21/main/build ANALYSIS_LAYOUT=release21 \
#       ANALYSIS_SIGNOFF=/var/cache/tss-r21/main/build/signoff/tss21
# The three timing sessions take one thread each, so -j3 runs them side by side.
ANALYSIS_BUILD ?= build
ANALYSIS_LAYOUT ?= $(RELEASE_LAYOUT)
ANALYSIS_SIGNOFF ?= $(ANALYSIS_BUILD)/signoff/tss
ANALYSIS_NAME ?= $(patsubst release%,r%,$(ANALYSIS_LAYOUT))
ANALYSIS_TABLES ?= runs/analysis_$(ANALYSIS_NAME)
ANALYSIS_WORK ?= build/analysis/$(ANALYSIS_NAME)
ANALYSIS_CONSTRAINTS ?= flow/constraints

ANALYSIS_DB = $(ANALYSIS_BUILD)/flow/results/asap7/tss/$(ANALYSIS_LAYOUT)/6_final.odb
ANALYSIS_ENV = ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SIGNOFF=$(ANALYSIS_SIGNOFF) ANALYSIS_WORK=$(ANALYSIS_WORK) \
	ANALYSIS_TABLES=$(ANALYSIS_TABLES)
ANALYSIS_SESSION = timeout 3600 openroad -exit -no_splash -threads 1
ANALYSIS_TIMING = scripts/analysis/load.tcl scripts/own/own.tcl $(ANALYSIS_WORK)/cells.tsv

.PHONY: analysis
analysis: $(ANALYSIS_TABLES)/levers.tsv
	@cat $(ANALYSIS_WORK)/summary.txt

# cell classes, clock gating, hold chains and scan links of the database
$(ANALYSIS_WORK)/cells.tsv: $(ANALYSIS_DB) scripts/analysis/layout.py
	@mkdir -p $(ANALYSIS_WORK) $(ANALYSIS_TABLES)
	$(ANALYSIS_ENV) timeout 3600 openroad -python -exit -no_splash -threads 1 scripts/analysis/layout.py \
		> $(ANALYSIS_WORK)/layout.log 2>&1 || { tail -5 $(ANALYSIS_WORK)/layout.log; exit 1; }

# worst hold paths at FF: functional endpoints in func, every scan link in shift
$(ANALYSIS_WORK)/hold_%.tsv: $(ANALYSIS_TIMING) scripts/analysis/hold_paths.tcl
	$(ANALYSIS_ENV) ANALYSIS_CORNER=fast ANALYSIS_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/FF.spef \
		ANALYSIS_SDC=$(ANALYSIS_CONSTRAINTS)/tss_$*.sdc ANALYSIS_ENDPOINTS=$(ANALYSIS_WORK)/endpoints_$*.txt \
		ANALYSIS_OUT=$@.part $(ANALYSIS_SESSION) scripts/analysis/hold_paths.tcl > $(ANALYSIS_WORK)/hold_$*.log 2>&1 \
		|| { tail -5 $(ANALYSIS_WORK)/hold_$*.log; exit 1; }
	mv $@.part $@

# setup slack at SS at every cell's outputs
$(ANALYSIS_WORK)/slack_setup_ss.tsv: $(ANALYSIS_TIMING) scripts/analysis/cell_slack.tcl
	$(ANALYSIS_ENV) ANALYSIS_CORNER=slow ANALYSIS_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/SS.spef \
		ANALYSIS_SDC=$(ANALYSIS_CONSTRAINTS)/tss_func.sdc ANALYSIS_OUT=$@.part \
		$(ANALYSIS_SESSION) scripts/analysis/cell_slack.tcl > $(ANALYSIS_WORK)/slack.log 2>&1 \
		|| { tail -5 $(ANALYSIS_WORK)/slack.log; exit 1; }
	mv $@.part $@

$(ANALYSIS_TABLES)/levers.tsv: $(addprefix $(ANALYSIS_WORK)/,cells.tsv hold_func.tsv hold_shift.tsv slack_setup_ss.tsv) \
		$(addprefix scripts/analysis/,power.py hold.py levers.py)
	grep -h '^standard cells\|^hold endpoints\|^analysis: ' $(ANALYSIS_WORK)/layout.log $(ANALYSIS_WORK)/hold_*.log \
		$(ANALYSIS_WORK)/slack.log | grep -v 'copy /' > $(ANALYSIS_WORK)/summary.txt
	$(ANALYSIS_ENV) python3 scripts/analysis/power.py >> $(ANALYSIS_WORK)/summary.txt
	$(ANALYSIS_ENV) python3 scripts/analysis/hold.py >> $(ANALYSIS_WORK)/summary.txt
	$(ANALYSIS_ENV) python3 scripts/analysis/levers.py >> $(ANALYSIS_WORK)/summary.txt
