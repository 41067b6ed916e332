PYTHON ?= python3
MODEL_OUT ?= build/model

.PHONY: model model-cases

model:
	$(PYTHON) tests/cases/generate.py --check
	$(PYTHON) model/txf_model.py --out $(MODEL_OUT) tests/cases/*.json
	$(PYTHON) model/txf_model.py --marker-words 6 --out $(MODEL_OUT)/late_change tests/cases/late_change/*.json

model-cases:
	$(PYTHON) tests/cases/generate.py
