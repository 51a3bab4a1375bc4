# Reference model and test cases

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

# Keep numpy on one thread so that parallel jobs share the machine
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

.PHONY: cases model-check

cases:
	cd $(MODEL_ROOT) && $(MODEL_ENV) $(PYTHON) model/make_cases.py

model-check:
	cd $(MODEL_ROOT) && $(MODEL_ENV) $(PYTHON) model/samoa_model.py --check
