# Hand-off checks on a final layout: stand-alone SDC per mode and its slack in a bare sta against
# a sign-off run, early and late Liberty models characterized from the flat block and checked in a
# one-cell wrapper against it, and the measured table of the skew schedule
HANDOFF_VARIANT ?= release30
HANDOFF_RESULTS ?= build/flow/results/asap7/tss/$(HANDOFF_VARIANT)
HANDOFF_VIEWS ?= build/flow/views/$(HANDOFF_VARIANT)
# a sign-off run's report.json, or its folder while the run is still going
HANDOFF_SIGNOFF ?= build/signoff/tss/report.json
HANDOFF_OUT ?= build/handoff/$(HANDOFF_VARIANT)
HANDOFF_LAYOUT ?= $(HANDOFF_VARIANT)
HANDOFF_THREADS ?= 4
HANDOFF_PAIR_THREADS = $(if $(filter 1,$(HANDOFF_THREADS)),1,$(shell expr $(HANDOFF_THREADS) / 2))
HANDOFF_FLAT = HANDOFF_NETLIST=$(HANDOFF_RESULTS)/6_final.v HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef
export HANDOFF_LIBERTY ?= $(CURDIR)/build/handoff/liberty
# flat data of the bare sta sessions (handoff-sdc, handoff-sdc-check)
HANDOFF_FUNC_SDC ?= $(HANDOFF_OUT)/tss_func.sdc
HANDOFF_CHECK ?= $(HANDOFF_OUT)/check
# early and late models, and the pair that handoff-model-check reads (% stands for slow or fast)
HANDOFF_MODELS ?= $(HANDOFF_OUT)/models
HANDOFF_MODEL_DIR ?= $(HANDOFF_OUT)/views
HANDOFF_MODEL_EARLY ?= $(HANDOFF_MODEL_DIR)/tss_%_early.lib
HANDOFF_MODEL_LATE ?= $(HANDOFF_MODEL_DIR)/tss_%_late.lib
HANDOFF_MODEL_RUN ?= model

.PHONY: handoff handoff-inputs handoff-sdc handoff-sdc-check handoff-models handoff-model-check handoff-skew handoff-skew-doc

handoff: handoff-inputs
	$(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc-check handoff-model-check handoff-skew

# The steps below reuse what a step before wrote (test -s ... || make ...). So that nothing from
# another layout, views or scripts is reused, handoff keeps the sha256 of its inputs' content in
# HANDOFF_OUT; when it differs, it empties HANDOFF_OUT and removes the early and late models that
# handoff-models writes, and every step runs again.
HANDOFF_WRITTEN_MODELS = $(foreach corner,slow fast,$(foreach kind,early late,$(HANDOFF_MODEL_DIR)/tss_$(corner)_$(kind).lib))
HANDOFF_INPUTS = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_RESULTS)/6_final.spef \
	$(HANDOFF_VIEWS)/tss_slow.lib $(HANDOFF_VIEWS)/tss_fast.lib mk/handoff.mk flow/scripts/handoff_sdc.tcl \
	$(sort $(wildcard scripts/handoff/*))
handoff-inputs:
	@for f in $(HANDOFF_INPUTS); do test -s $$f || { echo "handoff: missing input $$f"; exit 1; }; done; \
	mkdir -p $(HANDOFF_OUT); \
	inputs=$$(cat $(HANDOFF_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$inputs" != "$$(cat $(HANDOFF_OUT)/inputs.sha256 2>/dev/null)" ]; then \
		echo "handoff: inputs changed or first run; $(HANDOFF_OUT) and the written models are made again"; \
		rm -rf $(HANDOFF_OUT) $(HANDOFF_WRITTEN_MODELS) && mkdir -p $(HANDOFF_OUT) && echo "$$inputs" > $(HANDOFF_OUT)/inputs.sha256; \
	else \
		echo "handoff: inputs unchanged since $(HANDOFF_OUT)/inputs.sha256 was written"; \
	fi

# One openroad session a mode, two at a time
handoff-sdc:
	test -s $(HANDOFF_RESULTS)/6_final.odb -a -s $(HANDOFF_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF_OUT)
	printf '%s\n' func shift | xargs -P 2 -n 1 sh -c '\
		TSS_MODE=$$0 TSS_FINAL_DB=$(HANDOFF_RESULTS)/6_final.odb TSS_FINAL_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
		TSS_SDC_OUT=$(HANDOFF_OUT)/tss_$$0.sdc openroad -exit -no_splash -threads $(HANDOFF_PAIR_THREADS) \
		flow/scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/handoff_sdc_$$0.log 2>&1 || { tail -5 $(HANDOFF_OUT)/handoff_sdc_$$0.log; exit 1; }'
	grep -h "^handoff_sdc:" $(HANDOFF_OUT)/handoff_sdc_func.log $(HANDOFF_OUT)/handoff_sdc_shift.log

# Both modes at SS and FF, one corner a session, against the sign-off run's worst slacks
handoff-sdc-check:
	test -s $(HANDOFF_OUT)/tss_func.sdc -a -s $(HANDOFF_OUT)/tss_shift.sdc || $(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc
	THREADS=$(HANDOFF_THREADS) scripts/handoff/sdc_check.sh $(HANDOFF_OUT) $(HANDOFF_RESULTS)/6_final.v \
		$(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_SIGNOFF)

# Grid of the drivers on the functional inputs and of the loads on every port but the clocks, over
# which the models are characterized and checked (doc/integration.rst, Timing models)
export HANDOFF_DRIVERS ?= BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export HANDOFF_LOADS ?= 1 5 10 20
HANDOFF_FLAT_RUNS = $(foreach corner,slow fast,$(foreach load,$(HANDOFF_LOADS),$(corner):$(load)))

# Early and late models of each corner from the views of write_timing_model, characterized at every
# grid point. Each load goes into a copy of the SPEF at the port nodes, and each corner and load is
# a flat sta session of its own, one thread each; the wrapper then times the written view over the
# same grid. Setup and hold become tables in the input transition, the clock-to-output tables get
# the grid loads as index points, and the clock tree arcs are taken from the flat block at the SDC's
# clock drivers.
handoff-models:
	test -s $(HANDOFF_VIEWS)/tss_slow.lib -a -s $(HANDOFF_VIEWS)/tss_fast.lib
	test -s $(HANDOFF_RESULTS)/6_final.v -a -s $(HANDOFF_RESULTS)/6_final.spef
	test -s $(HANDOFF_CHECK)/func_slow.references.tsv -a -s $(HANDOFF_CHECK)/func_fast.references.tsv \
		|| $(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc-check
	test -s $(HANDOFF_FUNC_SDC)
	rm -rf $(HANDOFF_MODELS)/flat $(HANDOFF_MODELS)/spef
	mkdir -p $(HANDOFF_MODELS)/flat $(HANDOFF_MODELS)/spef $(HANDOFF_MODEL_DIR)
	for load in $(HANDOFF_LOADS); do \
		python3 scripts/handoff/spef_load.py $(HANDOFF_FUNC_SDC) $(HANDOFF_RESULTS)/6_final.spef $$load \
			$(HANDOFF_MODELS)/spef/load_$$load.spef || exit 1; \
	done
	printf '%s\n' $(HANDOFF_FLAT_RUNS) | tr : ' ' | xargs -P $(HANDOFF_THREADS) -L 1 sh -c '\
		HANDOFF_CORNER=$$0 HANDOFF_LOADS=$$1 HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_NETLIST=$(HANDOFF_RESULTS)/6_final.v \
		HANDOFF_SPEF=$(HANDOFF_MODELS)/spef/load_$$1.spef HANDOFF_OUT=$(HANDOFF_MODELS)/flat/$$0_$$1 \
		timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/handoff/port_slack.tcl > $(HANDOFF_MODELS)/flat/$$0_$$1.log 2>&1 \
		|| { tail -5 $(HANDOFF_MODELS)/flat/$$0_$$1.log; exit 1; }'
	rm -rf $(HANDOFF_MODELS)/spef
	for corner in slow fast; do \
		awk 'FNR > 1 || NR == 1' $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_MODELS)/flat/$${corner}_$(load).tsv) \
			> $(HANDOFF_MODELS)/flat_$$corner.tsv || exit 1; \
		cp $(HANDOFF_MODELS)/flat/$${corner}_$(firstword $(HANDOFF_LOADS)).clocks.tsv $(HANDOFF_MODELS)/flat_$$corner.clocks.tsv || exit 1; \
	done
	printf '%s\n' slow fast | xargs -P 2 -n 1 sh -c '\
		HANDOFF_CORNER=$$0 HANDOFF_MODEL_EARLY=$(HANDOFF_VIEWS)/tss_$$0.lib HANDOFF_MODEL_LATE=$(HANDOFF_VIEWS)/tss_$$0.lib \
		HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_NETLIST=$(HANDOFF_RESULTS)/6_final.v HANDOFF_FLAT=$(HANDOFF_CHECK)/func_$$0 \
		HANDOFF_OUT=$(HANDOFF_MODELS)/base/$$0 sta -no_init -no_splash -threads 1 -exit scripts/handoff/model_check.tcl \
		> $(HANDOFF_MODELS)/base_$$0.log 2>&1 || { tail -5 $(HANDOFF_MODELS)/base_$$0.log; exit 1; }; \
		python3 scripts/handoff/model_build.py $$0 $(HANDOFF_VIEWS)/tss_$$0.lib $(HANDOFF_MODELS)/flat_$$0 \
			$(HANDOFF_MODELS)/base/$$0 $(HANDOFF_MODEL_DIR)/tss_$$0_early.lib $(HANDOFF_MODEL_DIR)/tss_$$0_late.lib \
			$(HANDOFF_MODELS)/offsets_$$0.tsv'

# The early and late models in a wrapper against the flat block's port slacks in func, at every
# point of the grid. It fails on any functional port and check where a model is more than 2 ps
# optimistic at any point. To check another model, name it as both, for example
# HANDOFF_MODEL_EARLY=build/flow/views/X/tss_%.lib.
handoff-model-check:
	test -s $(HANDOFF_CHECK)/func_slow.ports.tsv -a -s $(HANDOFF_CHECK)/func_fast.ports.tsv \
		|| $(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc-check
	test -s $(HANDOFF_MODELS)/flat_slow.tsv -a -s $(HANDOFF_MODELS)/flat_fast.tsv \
		-a -s $(subst %,slow,$(HANDOFF_MODEL_EARLY)) -a -s $(subst %,fast,$(HANDOFF_MODEL_EARLY)) \
		-a -s $(subst %,slow,$(HANDOFF_MODEL_LATE)) -a -s $(subst %,fast,$(HANDOFF_MODEL_LATE)) \
		|| $(MAKE) --no-print-directory -f mk/handoff.mk handoff-models
	printf '%s\n' slow fast | xargs -P 2 -n 1 sh -c '\
		HANDOFF_CORNER=$$0 HANDOFF_MODEL_EARLY=$(subst %,$$0,$(HANDOFF_MODEL_EARLY)) \
		HANDOFF_MODEL_LATE=$(subst %,$$0,$(HANDOFF_MODEL_LATE)) HANDOFF_SDC=$(HANDOFF_FUNC_SDC) \
		HANDOFF_NETLIST=$(HANDOFF_RESULTS)/6_final.v HANDOFF_FLAT=$(HANDOFF_CHECK)/func_$$0 \
		HANDOFF_OUT=$(HANDOFF_OUT)/$(HANDOFF_MODEL_RUN)/$$0 sta -no_init -no_splash -threads 1 -exit \
		scripts/handoff/model_check.tcl > $(HANDOFF_OUT)/$(HANDOFF_MODEL_RUN)_$$0.log 2>&1 \
		|| { tail -5 $(HANDOFF_OUT)/$(HANDOFF_MODEL_RUN)_$$0.log; exit 1; }'
	python3 scripts/handoff/model_compare.py $(HANDOFF_OUT) $(HANDOFF_MODEL_RUN) $(HANDOFF_CHECK) $(HANDOFF_MODELS) \
		'$(HANDOFF_MODEL_EARLY)' '$(HANDOFF_MODEL_LATE)' > $(HANDOFF_OUT)/$(HANDOFF_MODEL_RUN)_check.txt; \
		status=$$?; cat $(HANDOFF_OUT)/$(HANDOFF_MODEL_RUN)_check.txt; exit $$status

# Latencies and path slacks at SS and FF in func; handoff-skew-doc also puts the table into doc/skew_schedule.rst
handoff-skew:
	test -s $(HANDOFF_OUT)/tss_func.sdc || $(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc
	printf '%s\n' slow fast | xargs -P 2 -n 1 sh -c '\
		HANDOFF_CORNER=$$0 HANDOFF_SDC=$(HANDOFF_OUT)/tss_func.sdc $(HANDOFF_FLAT) HANDOFF_OUT=$(HANDOFF_OUT)/skew_$$0 \
		sta -no_init -no_splash -threads 1 -exit scripts/handoff/skew_table.tcl > $(HANDOFF_OUT)/skew_$$0.log 2>&1 \
		|| { tail -5 $(HANDOFF_OUT)/skew_$$0.log; exit 1; }'
	python3 scripts/handoff/skew_table.py $(HANDOFF_OUT) "$(HANDOFF_LAYOUT)" > $(HANDOFF_OUT)/skew_table.rst
	cat $(HANDOFF_OUT)/skew_table.rst

handoff-skew-doc: handoff-skew
	python3 scripts/handoff/skew_table.py --doc doc/skew_schedule.rst $(HANDOFF_OUT) "$(HANDOFF_LAYOUT)"
