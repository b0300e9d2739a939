# Reference model and the testbench cases it generates

MODEL_CHECK := $(BUILD)/model
MODEL_SETS  := cases cases40 held40 held31

# generator of each case folder, followed by the folder to write
MODEL_GEN_cases   := model/gen_cases.py --out
MODEL_GEN_cases40 := model/gen_cases.py --release 4.0 --out
MODEL_GEN_held40  := model/gen_held.py --release 4.0 --out
MODEL_GEN_held31  := model/gen_held.py --release 3.1 --out

.PHONY: model model-check model-sweep $(addprefix model-set-,$(MODEL_SETS)) \
        $(addprefix model-check-,$(MODEL_SETS))

model:
	$(PYTHON) model/fex_model.py --selftest
	$(MAKE) --no-print-directory -j4 -O $(addprefix model-set-,$(MODEL_SETS))

$(addprefix model-set-,$(MODEL_SETS)): model-set-%:
	$(PYTHON) $(MODEL_GEN_$*) tests/$*

# regenerates into build/ and fails if a committed case differs; the
# README of a folder is written by hand
model-check:
	$(PYTHON) model/fex_model.py --selftest
	$(MAKE) --no-print-directory -j4 -O $(addprefix model-check-,$(MODEL_SETS))

$(addprefix model-check-,$(MODEL_SETS)): model-check-%:
	rm -rf $(MODEL_CHECK)/$*
	$(PYTHON) $(MODEL_GEN_$*) $(MODEL_CHECK)/$*
	diff -rq -x README.rst tests/$* $(MODEL_CHECK)/$*

# worst latency over queued and random episodes, a few minutes
model-sweep:
	$(PYTHON) model/gen_cases.py --sweep
