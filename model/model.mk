# Reference model tests
PYTHON ?= python3

.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

CI_TARGETS += model-tests
