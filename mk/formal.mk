# Formal proofs in SBY
FORMAL_WORK := $(abspath build/formal)
FORMAL_TASKS := context_store payload_buffer context_store_any_state payload_buffer_any_state
FORMAL_BAD := $(basename $(notdir $(sort $(wildcard formal/bad/*.patch))))

.PHONY: formal formal-bad

# Every task must end in PASS. A failed proof, an error and a time-out (sram_enable.sby
# sets it) all fail the target.
formal:
	@mkdir -p $(FORMAL_WORK)
	@status=0; \
	for task in $(FORMAL_TASKS); do \
	  dir=$(FORMAL_WORK)/sram_enable_$$task; \
	  rm -rf $$dir; \
	  start=$$(date +%s.%N); \
	  (cd formal && sby -f -d $$dir sram_enable.sby $$task > /dev/null 2>&1); rc=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$dir/logfile.txt 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] || verdict=ERROR; \
	  [ $$rc -eq 0 ] && [ "$$verdict" = PASS ] || { verdict="$$verdict (rc $$rc)"; status=1; }; \
	  printf 'formal sram_enable %-25s %-12s %5.1f s  %s\n' $$task "$$verdict" $$(echo "$$end - $$start" | bc) $$dir/logfile.txt; \
	  grep -h 'failed assertion' $$dir/logfile.txt 2>/dev/null | sed 's/^.*summary: */  /'; \
	done; \
	exit $$status

# The same proofs on copies of the RTL with each patch of formal/bad applied, each of which
# makes a bank's clock enable miss an access. Every one must end in FAIL.
formal-bad:
	@mkdir -p $(FORMAL_WORK)/bad
	@status=0; \
	for case in $(FORMAL_BAD); do \
	  copy=$(FORMAL_WORK)/bad/$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl formal $$copy/; \
	  (cd $$copy && patch -s -p1 < formal/bad/$$case.patch) || { echo "formal-bad $$case: patch does not apply"; status=1; continue; }; \
	  task=$$(sed -n 's#^+++ b/rtl/\(.*\)\.sv.*#\1#p' formal/bad/$$case.patch | head -1); \
	  dir=$$copy/run; \
	  start=$$(date +%s.%N); \
	  (cd $$copy/formal && sby -f -d $$dir sram_enable.sby $$task > /dev/null 2>&1); rc=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$dir/logfile.txt 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] || verdict=ERROR; \
	  [ "$$verdict" = FAIL ] && result=expected || { result=UNEXPECTED; status=1; }; \
	  printf 'formal-bad %-30s %-15s %-8s %-10s %5.1f s\n' $$case $$task "$$verdict" $$result $$(echo "$$end - $$start" | bc); \
	  grep -h 'failed assertion' $$dir/logfile.txt 2>/dev/null | sed 's/^.*summary: */  /'; \
	done; \
	exit $$status
