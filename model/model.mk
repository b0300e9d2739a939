# Reference model and the testbench cases it generates

MODEL_CASES := tests/cases
MODEL_CHECK := $(BUILD)/model/cases

.PHONY: model model-check model-sweep

model:
	$(PYTHON) model/fex_model.py --selftest
	$(PYTHON) model/gen_cases.py --out $(MODEL_CASES)

# regenerates into build/ and fails if the committed cases differ
model-check:
	$(PYTHON) model/fex_model.py --selftest
	rm -rf $(MODEL_CHECK)
	$(PYTHON) model/gen_cases.py --out $(MODEL_CHECK)
	diff -rq $(MODEL_CASES) $(MODEL_CHECK)

# worst latency over queued and random episodes, a few minutes
model-sweep:
	$(PYTHON) model/gen_cases.py --sweep
