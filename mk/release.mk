# Identity of the rebuilt release 2.0 layout
# Base identity: the digest of a layout (every instance with its master, place, orientation and
# status, fill and taps included, every connection, pin and wire) against the digest recorded
# from release 2.0's own release run. IDENTITY_REFERENCE names a folder of the recorded
# database's listings, when at hand, for a short diff of the first differing lines.
IDENTITY_DB ?= build/flow/results/asap7/tss/release_eco2/6_final.odb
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
