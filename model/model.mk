# Reference model check

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON3 ?= python3
MODEL_FLAGS ?=

.PHONY: model-check
model-check:
	$(PYTHON3) -B $(MODEL_DIR)/run_model.py $(MODEL_FLAGS)
