SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fedaia_dpd.toml

.DEFAULT_GOAL := place

# PHYSICAL FLOW
# kit, synth, floorplan, place-gp, place, cts, grt, route, finish, gds, check-floorplan
include flow/flow.mk

.PHONY: model-test cases bench bench-lanes bench-lanes4 picture ci signoff clean

# MODEL
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The sign-off bench runs the shipped lane count and may not override parameters. This one builds a
# copy of the testbench top with LANES = BENCH_LANES, runs every test that design.json lists and
# fails on any run that does not end in BENCH PASS.
BENCH_LANES ?= 4
BENCH_THREADS ?= 3
LANES_DIR = build/bench_lanes$(BENCH_LANES)
DESIGN_LIST = $(PYTHON) -c "import json, sys; d = json.load(open('design.json')); print(' '.join(eval(sys.argv[1])))"
LANES_RTL = $(shell $(DESIGN_LIST) "d['files']")
LANES_TB = $(filter-out tb/fedaia_dpd_tb.sv,$(shell $(DESIGN_LIST) "d['bench']['files']"))
LANES_RUNS = $(shell $(DESIGN_LIST) "d['bench']['plusargs']")
LANES_PERIOD = $(shell $(DESIGN_LIST) "[str(d['clocks'][0]['period_ns'])]")

bench-lanes4:
	$(MAKE) bench-lanes BENCH_LANES=4

bench-lanes:
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	sed 's/^  fedaia_dpd dut (/  fedaia_dpd #(.LANES($(BENCH_LANES))) dut (/' tb/fedaia_dpd_tb.sv > $(LANES_DIR)/fedaia_dpd_tb.sv
	grep -q 'fedaia_dpd #(.LANES($(BENCH_LANES))) dut' $(LANES_DIR)/fedaia_dpd_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(LANES_DIR)/obj -o bench --top-module fedaia_dpd_tb \
		-Itb -Irtl -I. tb/models/*.sv scripts/four_state_icg.v $(LANES_RTL) $(LANES_TB) \
		$(LANES_DIR)/fedaia_dpd_tb.sv > $(LANES_DIR)/build.log 2>&1 || { tail -n 30 $(LANES_DIR)/build.log; exit 1; }
	status=0; \
	for run in $(LANES_RUNS); do \
		log=$(LANES_DIR)/run.$${run#+}.log; \
		timeout 300 $(LANES_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(LANES_PERIOD) > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1)" = "BENCH PASS" ] && \
		   ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			echo "bench at $(BENCH_LANES) lanes, $$run: pass"; \
		else \
			echo "bench at $(BENCH_LANES) lanes, $$run: FAIL"; grep -m 3 'BENCH FAIL\|%Error' $$log; status=1; \
		fi; \
		grep '^FIGURE' $$log | grep -v latency | sed 's/^/  /'; \
	done; \
	exit $$status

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
