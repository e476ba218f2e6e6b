# Murphi models of the protocol and the context pipeline (run outside CI)

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model

# Each run is NAME:MODEL:BOUND:CONSTANT=VALUE,... and overrides the model's
# constants before it is compiled. A bound of 0 explores every reachable state;
# any other bound stops at that many rule firings from the start state.
MODEL_RUNS := \
	messages_traffic:messages:0:XIDS=3,CORE_RESETS=0,MAC_RESETS=0 \
	messages_resets:messages:0:XIDS=2 \
	messages_refusals:messages:0:XIDS=2,HIS=2,CORE_RESETS=0,MAC_RESETS=0 \
	pipeline_progress:pipeline:0:XIDS=3,WALKER=false,FRAME_BIT=false,LIMIT_DESCRIPTORS=false \
	pipeline_reads:pipeline:0:XIDS=4,WALKER=false,BOTH_PORTS=false,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=4 \
	pipeline_parking:pipeline:28:XIDS=5,QUEUE=5,WALKER=false,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=0,START_LISTS=true \
	pipeline_frames:pipeline:0:XIDS=3,WALKER=false,CHECK_PROGRESS=false,DESCRIPTORS=3 \
	pipeline_walker:pipeline:0:XIDS=3,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=3

# Each fault restores one rejected rule, so its run must stop with the named
# error (a + stands for a space).
PIPELINE_SMALL := XIDS=4,WALKER=false,BOTH_PORTS=false,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=4
PIPELINE_LISTS := XIDS=5,QUEUE=5,WALKER=false,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=0,START_LISTS=true
MODEL_FAULTS := \
	fault_quantum:messages:0:XIDS=2,CORE_RESETS=0,MAC_RESETS=0,FAULT_QUANTUM_EVERY_VISIT=true:deficit+field+overflow \
	fault_suspended_close:messages:0:XIDS=2,CORE_RESETS=0,MAC_RESETS=0,FAULT_PICKER_CLOSES_SUSPENDED=true:completion+while+frames \
	fault_old_rrdy:messages:0:XIDS=2,MAC_RESETS=0,FAULT_OLD_RRDY_DROPPED_BY_CORE=true:credit \
	fault_old_frames:messages:0:XIDS=2,MAC_RESETS=0,FAULT_NO_WAIT_FOR_OLD_FRAMES=true:without+BB_Credit \
	fault_close_room:messages:0:XIDS=2,CORE_RESETS=0,MAC_RESETS=0,FAULT_NO_CLOSE_ROOM=true:close+queue+overflow \
	fault_no_copy:pipeline:0:$(PIPELINE_SMALL),FAULT_NO_COPY=true:undefined+value \
	fault_no_write_op:pipeline:0:$(PIPELINE_SMALL),FAULT_NO_WRITE_OP=true:newest+value \
	fault_pending_not_held:pipeline:0:$(PIPELINE_SMALL),FAULT_HELD_IGNORES_PENDING=true:undefined+value \
	fault_no_park:pipeline:28:$(PIPELINE_LISTS),FAULT_NO_PARK=true:newest+value \
	fault_short_queue:pipeline:28:XIDS=5,QUEUE=4,WALKER=false,FRAME_BIT=false,CHECK_PROGRESS=false,DESCRIPTORS=0,START_LISTS=true:write+queue+overflow

model_word = $(word $(2),$(subst :, ,$(1)))
comma := ,

# configured source and verifier
define model_verifier
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$(2).m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@.tmp
	for setting in $(subst $(comma), ,$(4)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $$@.tmp || { echo "model: no constant $$$$name in $$<"; exit 1; }; \
	  sed -i "s/^  $$$$name : .*;/  $$$$name : $$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --bound $(3) --output $$@.c $$<
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_verifier,$(call model_word,$(run),1),$(call model_word,$(run),2),$(call model_word,$(run),3),$(call model_word,$(run),4))))

MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(call model_word,$(run),1))
MODEL_FAULT_NAMES := $(foreach run,$(MODEL_FAULTS),$(call model_word,$(run),1))

.PHONY: model model-faults model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }

model: model-tools $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$states states, $$seconds s"; \
	  else \
	    echo "model $$name: FAIL (exit $$code, $$seconds s), see $(MODEL_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

model-faults: model-tools $(addprefix $(MODEL_BUILD)/,$(MODEL_FAULT_NAMES))
	@status=0; \
	for run in $(MODEL_FAULTS); do \
	  name=$$(echo $$run | cut -d: -f1); expect=$$(echo $$run | cut -d: -f5 | tr + ' '); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  if grep -q "error trace for" $(MODEL_BUILD)/$$name.log && \
	     sed -n '/error trace for/{n;n;p}' $(MODEL_BUILD)/$$name.log | grep -q "$$expect"; then \
	    echo "model $$name: counterexample found as expected ($$expect)"; \
	  else \
	    echo "model $$name: FAIL, expected a counterexample with '$$expect'"; status=1; \
	  fi; \
	done; \
	exit $$status
