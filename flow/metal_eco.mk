# METAL-ONLY ECO
#   make metal-eco ECO=NAME         rewire as eco/NAME/connections.txt says, into build/eco/NAME
#   make metal-eco-check ECO=NAME   the description's checks alone; writes no database
# ECO_FILE names another description, ECO_DB another input database (its .sdc and .gds beside
# it). The outputs are copied into build/eco/NAME only once the report has passed, and the
# report fails when a net that the description does not touch, nor a DRC round released,
# changed its wiring. Each merged database is checked for DRC around the touched nets; a new
# marker on them sends the touched nets back to the router with the marker's other nets
# released to be routed again (or, for a clock neighbour, an obstruction over the marker), for
# at most ECO_DRC_ROUNDS rounds. changed_nets.txt lists the touched and the released nets. The
# kit has one set of extraction rules, so the SPEF of each corner is the same extraction under
# that corner's name.

ECO ?=
ECO_FILE ?= eco/$(ECO)/connections.txt
ECO_DB ?= build/flow/results/asap7/fedaia_dpd/base/6_final.odb
ECO_SDC ?= $(basename $(ECO_DB)).sdc
ECO_INPUT_GDS ?= $(basename $(ECO_DB)).gds
ECO_THREADS ?= 8
ECO_CORNERS := slow fast
ECO_DRC_ROUNDS ?= 6
PYTHON ?= python3

ECO_DIR = build/eco/$(ECO)
ECO_WORK = $(ECO_DIR)/work
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/fedaia_dpd/base
ECO_LOGS = $(ECO_FLOW)/logs/asap7/fedaia_dpd/base
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(1) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(RTL_FILES)"
ECO_ORFS = $(call eco_orfs,$(ECO_FLOW))
ECO_OUTPUTS := 6_final.odb 6_final.v 6_final.def 6_final.sdc 6_final.spef 6_final.gds

# A name for a folder of its own: letters, digits, '_' and '-' only
define eco_guard
	@test -n "$(ECO)" || { echo "metal-eco: set ECO=NAME (description eco/NAME/connections.txt)" >&2; exit 1; }
	@echo "$(ECO)" | grep -qE '^[A-Za-z0-9_-]+$$' || { echo "metal-eco: ECO=$(ECO) is not a plain name" >&2; exit 1; }
	@for file in $(ECO_FILE) $(ECO_DB); do \
		test -f $$file || { echo "metal-eco: $$file is missing" >&2; exit 1; }; \
	done
endef

# Seconds since the stage started, into the figures that the report reads
eco_time = echo "$(1) $$(( $$(date +%s) - $$(cat $(ECO_WORK)/started) ))" >> $(ECO_WORK)/figures_flow.txt

.PHONY: metal-eco metal-eco-check

metal-eco-check:
	$(eco_guard)
	rm -rf $(ECO_DIR)/check
	$(call eco_orfs,$(ECO_DIR)/check) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=eco_check \
		ECO_PHASE=apply ECO_CHECK_ONLY=1 ECO_INPUT=$(ECO_DB) ECO_FILE=$(ECO_FILE) ECO_WORK=$(ECO_DIR)/check/work

metal-eco:
	$(eco_guard)
	@test -f $(ECO_SDC) || { echo "metal-eco: $(ECO_SDC) is missing" >&2; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_WORK)
	date +%s > $(ECO_WORK)/started
	$(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=eco_1_apply \
		ECO_PHASE=apply ECO_INPUT=$(ECO_DB) ECO_FILE=$(ECO_FILE) ECO_WORK=$(ECO_WORK)
	for round in $$(seq 1 $(ECO_DRC_ROUNDS)); do \
		$(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route_$$round \
			ECO_WORK=$(ECO_WORK) ECO_SDC=$(ECO_SDC) ECO_ROUND=$$round ECO_DRC_ROUNDS=$(ECO_DRC_ROUNDS) || exit 1; \
		$(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=eco_3_merge_$$round ECO_PHASE=merge \
			ECO_WORK=$(ECO_WORK) ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_ROUND=$$round \
			ECO_DRC_ROUNDS=$(ECO_DRC_ROUNDS) || exit 1; \
		grep -qx 'drc_touched_markers 0' $(ECO_WORK)/figures_merge.txt && break; \
	done
	cp $(ECO_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	$(call eco_time,before_final_report)
	$(ECO_ORFS) do-6_report
	sh scripts/check_flow_logs.sh $(ECO_LOGS)
	$(call eco_time,before_gds)
	$(ECO_ORFS) do-gds
	$(call eco_time,before_report)
	$(PYTHON) scripts/metal_eco_report.py --name $(ECO) --description $(ECO_FILE) --input-db $(ECO_DB) \
		--work $(ECO_WORK) --final-def $(ECO_RESULTS)/6_final.def --final-log $(ECO_LOGS)/6_report.log \
		--merge-log $(ECO_LOGS)/6_1_merge.log --gds $(ECO_RESULTS)/6_final.gds \
		$(if $(ECO_INPUT_GDS),--input-gds $(ECO_INPUT_GDS)) --out $(ECO_WORK)/metal_eco_report.txt
	for file in $(ECO_OUTPUTS); do cp -p $(ECO_RESULTS)/$$file $(ECO_DIR)/$$file; done
	for corner in $(ECO_CORNERS); do ln -f $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final_$$corner.spef; done
	cp $(ECO_WORK)/touched_nets.txt $(ECO_WORK)/metal_eco_report.txt $(ECO_DIR)/
	touch $(ECO_WORK)/released_nets.txt
	cat $(ECO_WORK)/touched_nets.txt $(ECO_WORK)/released_nets.txt > $(ECO_DIR)/changed_nets.txt
	@echo "metal-eco: $(ECO) passed, outputs in $(ECO_DIR)"
