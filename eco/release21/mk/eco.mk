# Release 2.1 ECO: patched copy of the release 2.0 sources, its design file, bench runs, model tests
# and synthesis
ECO_DIR := build/eco
ECO_SRC_DIR := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES ?= $(shell ls eco/*.patch 2>/dev/null | sort -V)
ECO_THREADS ?= 4
ECO_PERIOD_NS := 1.25

# eco-sim takes the copy's RTL, or with ECO_SIM_RTL=rtl runs the patched bench on release 2.0.
# The SRAM model always comes from the copy, because the bench reads its access count.
ECO_SIM_RTL ?=
ECO_SIM_DIR ?= $(ECO_DIR)/sim$(if $(ECO_SIM_RTL),/$(subst /,_,$(ECO_SIM_RTL)))
ECO_SIM_DESIGN = $(if $(ECO_SIM_RTL),$(ECO_SIM_DIR)/design.json,$(ECO_DESIGN))
ECO_SIM_BIN = $(ECO_SIM_DIR)/obj/tss_tb

.PHONY: eco-src eco-design eco-sim eco-model-test patch-synth

eco-src:
	scripts/eco/patched_copy.sh $(ECO_SRC_DIR) $(ECO_PATCHES)

eco-design: eco-src
	python3 scripts/eco/design_json.py --source $(ECO_SRC_DIR) --output $(ECO_DESIGN) $(ECO_PATCHES)

# Every run of the design file, as the sign-off bench check runs them. The bench is built again
# when a source, an included file or the command changes.
eco-sim: eco-design
	mkdir -p $(ECO_SIM_DIR)/obj
	$(if $(ECO_SIM_RTL),python3 scripts/eco/design_json.py --source $(ECO_SRC_DIR) --rtl $(ECO_SIM_RTL) \
		--output $(ECO_SIM_DESIGN) $(ECO_PATCHES))
	@sources="$$(python3 scripts/eco/bench_list.py $(ECO_SIM_DESIGN) rtl) $$(ls $(ECO_SRC_DIR)/rtl_models/*.sv) \
		$$(python3 scripts/eco/bench_list.py $(ECO_SIM_DESIGN) bench)"; \
	folders=$$(python3 scripts/eco/bench_list.py $(ECO_SIM_DESIGN) includes); \
	command="verilator --binary --timing -j $(ECO_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		$$(for folder in $$folders; do echo -n "-I$$folder "; done)--top-module tss_tb \
		-Mdir $(ECO_SIM_DIR)/obj -o tss_tb $$(echo $$sources)"; \
	inputs=$$( { echo "$$command"; cat $$sources $$(for folder in $$folders; do find $$folder -type f; done | sort); } \
		| sha256sum); \
	if [ -x $(ECO_SIM_BIN) ] && [ "$$inputs" = "$$(cat $(ECO_SIM_DIR)/obj/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco-sim: $(ECO_SIM_BIN) is up to date"; \
	else \
		echo "eco-sim: building $(ECO_SIM_BIN)"; \
		$$command > $(ECO_SIM_DIR)/build.log 2>&1 || { tail -40 $(ECO_SIM_DIR)/build.log; exit 1; }; \
		echo "$$inputs" > $(ECO_SIM_DIR)/obj/inputs.sha256; \
	fi
	@failed=0; \
	while read -r run; do \
		name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO_SIM_DIR)/$$(echo $$name | tr ',=' '__').log; \
		start=$$(date +%s.%N); \
		$(ECO_SIM_BIN) $$run +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error' $$log; then result=pass; \
		else result=FAIL; failed=1; fi; \
		printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$result $$(echo "$$end - $$start" | bc) \
			"$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < <(python3 scripts/eco/bench_list.py $(ECO_SIM_DESIGN) runs); \
	exit $$failed

eco-model-test: eco-src
	set -o pipefail; cd $(ECO_SRC_DIR)/model && python3 -B -m unittest -v test_tss_model 2>&1 \
		| tee $(CURDIR)/$(ECO_DIR)/model_test.log

# Synthesis of the patched RTL, the reference for the metal ECO's equivalence check
PATCH_SYNTH_VARIANT ?= patched
patch-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(PATCH_SYNTH_VARIANT) THREADS=$(THREADS) \
		TSS_RTL="$$(ls $(CURDIR)/$(ECO_SRC_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
