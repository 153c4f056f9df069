# Irkut-SPM build

SHELL := /bin/bash
BUILD ?= build/spm
SIGNOFF_CONFIG := signoff/spm.toml
VENV := build/venv

.PHONY: all test test-bench test-model test-columns ci early check-floorplan signoff clean-signoff

all: place

# Python tools for the project's own tests
$(VENV)/ready: Makefile
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest numpy
	touch $@

# Test command
test: $(VENV)/ready
	PYTHON=$(VENV)/bin/python tests/run_all.sh

test-model: $(VENV)/ready
	$(VENV)/bin/python -m pytest -q tests/test_model.py

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test-columns:
	tests/columns_sweep.sh

-include flow/flow.mk
