SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fedaia_dpd.toml

.DEFAULT_GOAL := place

# PHYSICAL FLOW
# kit, synth, floorplan, place-gp, place, check-floorplan
include flow/flow.mk

.PHONY: model-test cases bench picture ci clean

# MODEL
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# LAYOUT PICTURE
picture: $(FLOW_RESULTS)/3_place.odb
	openroad -python -exit scripts/layout_png.py $< build/layout.png 1000

# CONTINUOUS INTEGRATION
ci: kit
	bash scripts/ci.sh

clean:
	rm -rf build/*
