SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fedaia_dpd.toml

.DEFAULT_GOAL := place

# PHYSICAL FLOW
# kit, synth, floorplan, place-gp, place, cts, grt, route, finish, gds, check-floorplan
include flow/flow.mk

.PHONY: model-test cases bench picture ci signoff clean

# MODEL
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# LAYOUT PICTURE
# The latest database of the flow: the routed one once it exists.
PICTURE_DB = $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.odb))

picture:
	openroad -python -exit scripts/layout_png.py $(PICTURE_DB) build/layout.png 1000

# SIGN-OFF
# Every check in both modes at every corner, then the project's own checks. Both run even
# when the first fails, and either failing fails the target. SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=

signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_THREADS) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	if [ -f scripts/checks.mk ]; then \
		$(MAKE) -f scripts/checks.mk own-checks || status=1; \
	else \
		echo "signoff: scripts/checks.mk is missing, so the project's own checks did not run" >&2; \
		status=1; \
	fi; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: kit
	bash scripts/ci.sh

clean:
	rm -rf build/*
