PYTHON ?= python3
MODEL_OUT ?= build/model

.PHONY: model model-cases

model:
	$(PYTHON) tests/cases/generate.py --check
	$(PYTHON) model/txf_model.py --out $(MODEL_OUT) tests/cases/*.json

model-cases:
	$(PYTHON) tests/cases/generate.py
