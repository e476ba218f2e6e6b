# Hand-off checks on a final layout: stand-alone SDC per mode and its slack in a bare sta against
# a sign-off run, the Liberty views in a one-cell wrapper against the flat block, and the measured
# table of the skew schedule
HANDOFF_VARIANT ?= release_eco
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

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-model-check handoff-skew handoff-skew-doc

handoff: handoff-sdc-check handoff-model-check handoff-skew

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

# The slow and fast Liberty views in a wrapper, against the flat block's port slacks in func
handoff-model-check:
	test -s $(HANDOFF_OUT)/check/func_slow.ports.tsv -a -s $(HANDOFF_OUT)/check/func_fast.ports.tsv \
		|| $(MAKE) --no-print-directory -f mk/handoff.mk handoff-sdc-check
	for corner in slow fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_MODEL=$(HANDOFF_VIEWS)/tss_$$corner.lib HANDOFF_SDC=$(HANDOFF_OUT)/tss_func.sdc \
		HANDOFF_NETLIST=$(HANDOFF_RESULTS)/6_final.v HANDOFF_FLAT=$(HANDOFF_OUT)/check/func_$$corner \
		HANDOFF_OUT=$(HANDOFF_OUT)/model/$$corner sta -no_init -no_splash -threads 1 -exit scripts/handoff/model_check.tcl \
			> $(HANDOFF_OUT)/model_$$corner.log 2>&1 || { tail -5 $(HANDOFF_OUT)/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff/model_compare.py $(HANDOFF_OUT) > $(HANDOFF_OUT)/model_check.txt; \
		status=$$?; cat $(HANDOFF_OUT)/model_check.txt; exit $$status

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
