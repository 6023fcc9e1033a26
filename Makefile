SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fedaia_dpd.toml

.DEFAULT_GOAL := place

# PHYSICAL FLOW
# kit, synth, floorplan, place-gp, place, cts, grt, route, finish, gds, check-floorplan
include flow/flow.mk

.PHONY: model-test cases bench bench-lanes bench-lanes4 bench-ages picture views check-views ci signoff clean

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
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench --top-module fedaia_dpd_tb \
	-Itb -Irtl -I. tb/models/*.sv scripts/kit_cells.v $(LANES_RTL) $(LANES_TB)

bench-lanes4:
	$(MAKE) bench-lanes BENCH_LANES=4

bench-lanes:
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	sed 's/^  fedaia_dpd dut (/  fedaia_dpd #(.LANES($(BENCH_LANES))) dut (/' tb/fedaia_dpd_tb.sv > $(LANES_DIR)/fedaia_dpd_tb.sv
	grep -q 'fedaia_dpd #(.LANES($(BENCH_LANES))) dut' $(LANES_DIR)/fedaia_dpd_tb.sv
	$(BENCH_VERILATOR) --Mdir $(LANES_DIR)/obj $(LANES_DIR)/fedaia_dpd_tb.sv > $(LANES_DIR)/build.log 2>&1 || \
		{ tail -n 30 $(LANES_DIR)/build.log; exit 1; }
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

# The run of tb/tb_check_update_ages.svh. The sign-off bench is locked at its twelve runs, so this one
# builds a copy of the testbench top that includes the check and calls it in place of the selected test.
AGES_DIR = build/bench_ages

bench-ages:
	rm -rf $(AGES_DIR)
	mkdir -p $(AGES_DIR)
	sed -e 's/^    run_selected_test();/    test_update_ages();/' \
		-e 's/^  `include "tb\/tb_check_capture_wait.svh"/&\n  `include "tb\/tb_check_update_ages.svh"/' \
		tb/fedaia_dpd_tb.sv > $(AGES_DIR)/fedaia_dpd_tb.sv
	grep -q '^    test_update_ages();' $(AGES_DIR)/fedaia_dpd_tb.sv
	grep -q '^  `include "tb/tb_check_update_ages.svh"' $(AGES_DIR)/fedaia_dpd_tb.sv
	$(BENCH_VERILATOR) --Mdir $(AGES_DIR)/obj $(AGES_DIR)/fedaia_dpd_tb.sv > $(AGES_DIR)/build.log 2>&1 || \
		{ tail -n 30 $(AGES_DIR)/build.log; exit 1; }
	log=$(AGES_DIR)/run.log; \
	timeout 300 $(AGES_DIR)/obj/bench +verilator+seed+1 +test=update_ages +period_ns=$(LANES_PERIOD) > $$log 2>&1; \
	grep 'update C: UPDATE_CYCLES\|^BENCH' $$log; \
	if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
		echo "bench-ages: pass"; \
	else \
		echo "bench-ages: FAIL"; grep -m 3 'BENCH FAIL\|%Error' $$log; exit 1; \
	fi

# LAYOUT PICTURE
# The latest database of the flow: the routed one once it exists.
PICTURE_DB = $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.odb))

picture:
	openroad -python -exit scripts/layout_png.py $(PICTURE_DB) build/layout.png 1000

# BLOCK VIEWS
# The views that chip integration reads, built from the routed database that sign-off
# reads. Each corner's timing model comes from a session of its own, the two side by side,
# because with both
# corners loaded the fast model gets the slow clock-to-output. The session measures the
# model's values in derated flat timing, and scripts/timing_model.py writes them into the
# arcs of write_timing_model.
VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEWS_THREADS ?= 2
VIEW_INPUTS := $(addprefix $(FLOW_RESULTS)/6_final.,odb gds v sdc)

# A mode's SDC with the interface budgets inlined, still calling at_mean_arrival
inline_interfaces = awk '/^source constraints\/interfaces.sdc/ { while ((getline line < "constraints/interfaces.sdc") > 0) print line; next } { print }' $(1)

# The sessions of one step run side by side, and the step fails when any does
in_parallel = pids=""; \
	for $(1) in $(2); do \
		( $(3) ) & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

VIEWS_SESSION = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

# The view SDC of a mode is read once with both corners and the extracted parasitics, and is
# written with the register that at_mean_arrival picks for each clock in place of the call and
# of the source of the sign-off installation, so that it reads in any STA session.
views:
	@for file in $(VIEW_INPUTS); do \
		test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/fedaia_dpd.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/fedaia_dpd.v
	for mode in $(VIEW_MODES); do \
		$(call inline_interfaces,constraints/$$mode.sdc) > $(VIEWS_WORK)/fedaia_dpd_$${mode}_inlined.sdc; \
	done
	$(call in_parallel,corner,$(VIEW_CORNERS),$(VIEWS_SESSION) RUN_SCRIPT=flow/views.tcl \
		RUN_LOG_NAME_STEM=7_views_parasitics_$$corner CORNERS=$$corner VIEWS_PART=parasitics > /dev/null)
	$(call in_parallel,mode,$(VIEW_MODES),$(VIEWS_SESSION) RUN_SCRIPT=scripts/view_sdc.tcl \
		RUN_LOG_NAME_STEM=7_view_sdc_$$mode CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$$mode \
		VIEW_SDC_DB=$(FLOW_RESULTS)/6_final.odb > /dev/null)
	grep -v '^set_driving_cell' $(VIEWS_DIR)/fedaia_dpd_func.sdc > $(VIEWS_WORK)/timing_model_func.sdc
	$(call in_parallel,corner,$(VIEW_CORNERS),$(VIEWS_SESSION) RUN_SCRIPT=flow/views.tcl \
		RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEWS_PART=model \
		VIEWS_SDC=$(VIEWS_WORK)/timing_model_func.sdc > /dev/null && \
		$(PYTHON) scripts/timing_model.py --corner $$corner --raw $(VIEWS_WORK)/fedaia_dpd_$${corner}_raw.lib \
			--measured $(VIEWS_WORK)/fedaia_dpd_$${corner}_measured.txt --sdc $(VIEWS_WORK)/timing_model_func.sdc \
			--out $(VIEWS_DIR)/fedaia_dpd_$$corner.lib)
	$(CHECK_LOGS)
	test -f $(VIEWS_DIR)/fedaia_dpd.lef
	ls -l $(VIEWS_DIR)

# The abstract against the database, the timing models against the flat block's timing
# at each corner, and the view SDC of each mode in a plain session. The tolerance covers the
# interpolation of the models' load tables, and is half the hold uncertainty of every clock.
# Every part runs, whatever the others gave.
VIEWS_TOLERANCE ?= 5
VIEWS_CHECK = $(ORFS) run RUN_SCRIPT=scripts/check_views.tcl NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$(VIEWS_WORK)/timing_model_func.sdc

.PHONY: check-views-abstract check-views-timing check-views-sdc

check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-abstract || status=1; \
	$(MAKE) --no-print-directory check-views-timing || status=1; \
	$(MAKE) --no-print-directory check-views-sdc || status=1; \
	exit $$status

check-views-abstract:
	@for file in $(VIEWS_DIR)/fedaia_dpd.lef $(FLOW_RESULTS)/6_final.odb; do \
		test -f $$file || { echo "check_views: FAIL $$file is missing" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/terminals.txt
	$(VIEWS_CHECK) RUN_LOG_NAME_STEM=7_check_views_abstract CORNERS=slow CHECK_PART=abstract > /dev/null
	$(PYTHON) scripts/check_views.py abstract --views $(VIEWS_DIR) --work $(VIEWS_WORK)

check-views-timing:
	@for file in $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fedaia_dpd_$(corner).lib \
		$(VIEWS_DIR)/fedaia_dpd_$(corner).spef) $(VIEWS_DIR)/fedaia_dpd_func.sdc $(FLOW_RESULTS)/6_final.odb; do \
		test -f $$file || { echo "check_views: FAIL $$file is missing" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $(VIEWS_DIR)/fedaia_dpd_func.sdc > $(VIEWS_WORK)/timing_model_func.sdc
	$(PYTHON) scripts/check_views.py related --views $(VIEWS_DIR) --work $(VIEWS_WORK) --corners $(VIEW_CORNERS)
	for corner in $(VIEW_CORNERS); do \
		rm -rf $(VIEWS_WORK)/flat_$$corner; \
		$(VIEWS_CHECK) RUN_LOG_NAME_STEM=7_check_views_$$corner CORNERS=$$corner CHECK_PART=timing \
			> /dev/null || exit 1; \
		test -f $(VIEWS_WORK)/flat_$$corner/reports.txt || exit 1; \
	done
	$(PYTHON) scripts/check_views.py timing --views $(VIEWS_DIR) --work $(VIEWS_WORK) --corners $(VIEW_CORNERS) \
		--tolerance $(VIEWS_TOLERANCE)

# Each mode's view SDC is read in sta, on the delivered netlist and parasitics, with the sign-off
# installation hidden under an empty mount. Where no mount namespace can be had, the session
# sees the installation, and the check still fails on any source of it left in the file.
SIGNOFF_HOME ?= /opt/signoff
HIDE_SIGNOFF = unshare --mount sh -c 'mount -t tmpfs tmpfs $(SIGNOFF_HOME) && exec "$$@"' hide

check-views-sdc:
	@for file in $(VIEWS_DIR)/fedaia_dpd.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fedaia_dpd_$(corner).spef) \
		$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/fedaia_dpd_$(mode).sdc); do \
		test -f $$file || { echo "check_views: FAIL $$file is missing" >&2; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
		key=$${corner^^}_LIB_FILES; \
		export $$key="$$($(ORFS) print-$$key | sed -n "s/^$$key: //p")"; \
	done; \
	hide=(); \
	if $(HIDE_SIGNOFF) true 2> /dev/null; then hide=($(HIDE_SIGNOFF)); fi; \
	for mode in $(VIEW_MODES); do \
		rm -rf $(VIEWS_WORK)/sdc_$$mode; \
		mkdir -p $(VIEWS_WORK)/sdc_$$mode; \
		CHECK_PART=sdc VIEW_MODE=$$mode DESIGN_NAME=fedaia_dpd CORNERS="$(VIEW_CORNERS)" SIGNOFF_HOME=$(SIGNOFF_HOME) \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) "$${hide[@]}" sta -no_init -no_splash -threads $(VIEWS_THREADS) \
			-exit scripts/check_views.tcl > $(VIEWS_WORK)/sdc_$$mode/session.log 2>&1; \
	done
	$(PYTHON) scripts/check_views.py sdc --views $(VIEWS_DIR) --work $(VIEWS_WORK) --modes $(VIEW_MODES)

# SIGN-OFF
# The block's views, every check in both modes at every corner, and the project's own
# checks, which run beside the other two. The views come before the sign-off run, because
# a planted fault of the abstract reads them. All three run even when one fails, and any
# failing fails the target. SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=

signoff: gds
	status=0; \
	if [ -f scripts/checks.mk ]; then \
		$(MAKE) -f scripts/checks.mk own-checks > build/own_checks.log 2>&1 & own=$$!; \
	else \
		echo "signoff: scripts/checks.mk is missing, so the project's own checks did not run" >&2; \
		status=1; own=""; \
	fi; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_THREADS) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	if [ -n "$$own" ]; then wait $$own || status=1; cat build/own_checks.log; fi; \
	exit $$status

# METAL-ONLY ECOS AND THE DRILL
# make metal-eco ECO=NAME rewires spare and revision cells of the routed database as
# eco/NAME/connections.txt says (flow/metal_eco.mk). The drill is such an ECO with an RTL and a
# testbench patch (eco/drill, flow/drill.mk): the revision becomes 0x32 and two RFFE messages in
# consecutive cycles set OVERRUN. It is not shipped. It runs on a build of the release, with
# its own sign-off configuration and record, and make signoff never runs it.
include flow/metal_eco.mk
include flow/drill.mk

DRILL_DIR := build/eco/drill
DRILL_ARGS ?=

.PHONY: drill drill-checks

drill: gds
	$(MAKE) --no-print-directory drill-synth
	$(MAKE) --no-print-directory metal-eco ECO=drill
	status=0; \
	$(MAKE) --no-print-directory drill-checks > build/drill/own_checks.log 2>&1 || status=1; \
	cat build/drill/own_checks.log; \
	$(SIGNOFF) run signoff/drill.toml -j $(FLOW_THREADS) --out build/signoff/drill $(DRILL_ARGS) || status=1; \
	exit $$status

# The project's skew, revision and changed-path checks on the ECO's database
drill-checks:
	@status=0; \
	RESULTS=$(DRILL_DIR) openroad -exit -no_splash -threads 2 scripts/targets.tcl || status=1; \
	REVISION=0x32 REVISION_DB=$(DRILL_DIR)/6_final.odb openroad -exit -no_splash -threads 2 scripts/revision_check.tcl || status=1; \
	for corner in slow fast; do \
		CORNER=$$corner ECO_DB=$(DRILL_DIR)/6_final.odb ECO_SPEF=$(DRILL_DIR)/6_final_$$corner.spef \
		ECO_NETS=$(DRILL_DIR)/changed_nets.txt openroad -exit -no_splash -threads 2 scripts/eco_paths.tcl || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: kit
	bash scripts/ci.sh

clean:
	rm -rf build/*
