# Python reference model: unit and scenario tests, expected outputs of the case files
PYMODEL_BUILD := build/pymodel
PYMODEL_CASES := $(wildcard tests/cases/model_*.json)

.PHONY: model-test model-expected

model-test:
	mkdir -p $(PYMODEL_BUILD)
	set -o pipefail; cd model && python3 -B -m unittest -v test_tss_model 2>&1 | tee ../$(PYMODEL_BUILD)/model-test.log

model-expected: $(patsubst tests/cases/%.json,$(PYMODEL_BUILD)/%.expected,$(PYMODEL_CASES))

$(PYMODEL_BUILD)/%.expected: tests/cases/%.json model/tss_model.py model/formats.py model/registers.py
	mkdir -p $(PYMODEL_BUILD)
	python3 -B model/tss_model.py $< --output $@
