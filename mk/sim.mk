# Top-level testbench: Verilator build and runs
SIM_DIR := build/sim
SIM_BIN := $(SIM_DIR)/obj/tss_tb

SIM_RTL := rtl/tss_pkg.sv $(filter-out rtl/tss_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl_models/*.sv))
SIM_TB := tb/tss_tb_pkg.sv tb/axi_slave_model.sv tb/mac_model.sv tb/ring_master.sv tb/command_driver.sv tb/tss_tb.sv
SIM_INCLUDES := $(sort $(wildcard tb/*.svh))

# One run per entry, as the sign-off bench check runs them; the core_clk
# period goes last.
SIM_RUNS := \
  test=workload,seed=1 \
  test=reset_each,seed=2 \
  test=reset_min,seed=3 \
  test=reset_sweep,seed=4 \
  test=cut_frames,seed=5 \
  test=credit_latency,seed=6 \
  test=lists,seed=7 \
  test=addresses,seed=8 \
  test=axi_errors,seed=9 \
  test=chunks,seed=10 \
  test=random,seed=11 \
  test=random,seed=12
SIM_PERIOD_NS := 1.25

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_INCLUDES)
	mkdir -p $(SIM_DIR)/obj
	verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Irtl -Itb --top-module tss_tb -Mdir $(SIM_DIR)/obj -o tss_tb \
	  $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

.PHONY: sim sim-one sim-build
sim-build: $(SIM_BIN)

# every run; a run passes when its last line is BENCH PASS
sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' "$$run" $$result $$(echo "$$end - $$start" | bc) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# one run: make sim-one TEST=lists [SEED=3]
SEED ?= 1
sim-one: $(SIM_BIN)
	$(SIM_BIN) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_DIR)/$(TEST)_$(SEED).log
