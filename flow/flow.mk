# ORFS is run from the project's root, so every path below stays relative to the checkout.
export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
KIT_DIR := build/kit
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fedaia_dpd/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fedaia_dpd/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by our own scripts.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(STAGE_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(RTL_FILES)"

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
CHECK_LOGS = sh scripts/check_flow_logs.sh $(FLOW_LOGS)

# STAGE KEYS
# A stage is run again when the content of its inputs changes, never because of their
# dates: a checkout lays every file anew, and the build folder may come back from a cache.
# Each stage's key is a digest of the key of the stage before it and of its own files and
# settings, and the stage leaves a stamp named by its key once it has succeeded. A stamp
# is only looked for, never compared by date, so every stamp is an order-only prerequisite.
digest = $(firstword $(shell { echo '$(1)'; $(if $(2),sha256sum $(2);) } | sha256sum))
stamp = $(FLOW_STAMPS)/$(1)-$(2)

KIT_KEY := $(call digest,$(FLOW_HOME),flow/kit.sh)
NETLIST_KEY := $(call digest,$(KIT_KEY) $(FLOW_DONT_USE),flow/config.mk flow/synth.mk flow/synth.tcl $(RTL_FILES))
SYNTH_KEY := $(call digest,$(NETLIST_KEY),$(CONSTRAINTS))
FLOORPLAN_KEY := $(call digest,$(SYNTH_KEY),flow/floorplan.mk flow/plan.tcl flow/pins_west.txt flow/pins_east.txt \
	flow/die.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl)
PLACE_GP_KEY := $(call digest,$(FLOORPLAN_KEY),flow/place.mk flow/wire_rc.tcl flow/global_place_post.tcl \
	flow/spares.tcl flow/scan_stitch.tcl flow/check_setup.tcl flow/timing_summary.tcl)
PLACE_KEY := $(call digest,$(PLACE_GP_KEY),flow/repair_setup.tcl)
CTS_KEY := $(call digest,$(PLACE_KEY),flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl \
	flow/scan_order.tcl flow/sram_clocks.tcl flow/tree_report.tcl flow/timing_summary.tcl)
GRT_KEY := $(call digest,$(CTS_KEY),flow/route.mk flow/global_route_pre.tcl flow/global_route_post.tcl \
	flow/clock_balance.tcl flow/clock_leaves.tcl)
ROUTE_KEY := $(call digest,$(GRT_KEY),)
ECO_KEY := $(call digest,$(ROUTE_KEY),flow/eco.tcl flow/eco_apply.tcl)
FINISH_KEY := $(call digest,$(ECO_KEY),flow/finish.mk flow/final_report_pre.tcl \
	flow/final_report_post.tcl)
GDS_KEY := $(call digest,$(FINISH_KEY),)

KIT_STAMP := $(call stamp,kit,$(KIT_KEY))
NETLIST_STAMP := $(call stamp,netlist,$(NETLIST_KEY))
SYNTH_STAMP := $(call stamp,synth,$(SYNTH_KEY))
FLOORPLAN_STAMP := $(call stamp,floorplan,$(FLOORPLAN_KEY))
PLACE_GP_STAMP := $(call stamp,place-gp,$(PLACE_GP_KEY))
PLACE_STAMP := $(call stamp,place,$(PLACE_KEY))
CTS_STAMP := $(call stamp,cts,$(CTS_KEY))
GRT_STAMP := $(call stamp,grt,$(GRT_KEY))
ROUTE_STAMP := $(call stamp,route,$(ROUTE_KEY))
ECO_STAMP := $(call stamp,eco,$(ECO_KEY))
FINISH_STAMP := $(call stamp,finish,$(FINISH_KEY))
GDS_STAMP := $(call stamp,gds,$(GDS_KEY))

# THREADS
# Placement, the tree builder, the repairs and the router give other results at another
# thread count, so each stage runs at a count of its own, whatever FLOW_THREADS says.
# FLOW_THREADS is left to the sign-off run and the project's checks.
SYNTH_THREADS ?= 4
PLACE_THREADS ?= 9
CTS_THREADS ?= 10
ROUTE_THREADS ?= 12
$(KIT_STAMP) $(NETLIST_STAMP) $(SYNTH_STAMP) $(FLOORPLAN_STAMP): STAGE_THREADS := $(SYNTH_THREADS)
$(PLACE_GP_STAMP) $(PLACE_STAMP): STAGE_THREADS := $(PLACE_THREADS)
$(CTS_STAMP): STAGE_THREADS := $(CTS_THREADS)
$(GRT_STAMP) $(ROUTE_STAMP) $(ECO_STAMP) $(FINISH_STAMP) $(GDS_STAMP): STAGE_THREADS := $(ROUTE_THREADS)

# A stage that starts drops its own stamp and those of every stage built on its results.
restart = mkdir -p $(FLOW_STAMPS) && rm -f $(foreach stage,$(1),$(FLOW_STAMPS)/$(stage)-*)
FROM_CTS := cts grt route eco finish gds
FROM_PLACE := place-gp place $(FROM_CTS)

.PHONY: kit synth floorplan place-gp place cts grt route eco finish gds check-floorplan flow-keys

flow-keys:
	@$(foreach stage,KIT NETLIST SYNTH FLOORPLAN PLACE_GP PLACE CTS GRT ROUTE ECO FINISH GDS,echo $($(stage)_STAMP);)

# KIT
kit: $(KIT_STAMP)

$(KIT_STAMP):
	$(call restart,kit)
	sh flow/kit.sh $(KIT_DIR)
	touch $@

# SYNTHESIS
# The netlist and the database with its constraints are separate stages, because new
# constraints need no new netlist. ORFS's own dependencies are bypassed (do- targets).
synth: $(SYNTH_STAMP)

$(NETLIST_STAMP): | $(KIT_STAMP)
	$(call restart,netlist synth floorplan $(FROM_PLACE))
	$(ORFS) clean_synth
	$(ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	touch $@

$(SYNTH_STAMP): | $(NETLIST_STAMP)
	$(call restart,synth floorplan $(FROM_PLACE))
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(CHECK_LOGS)
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	touch $@

# FLOORPLAN
floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call restart,floorplan $(FROM_PLACE))
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	$(CHECK_LOGS)
	touch $@

# PLACEMENT
# Global placement with the scan chains stitched is where CI stops.
place-gp: $(PLACE_GP_STAMP)

$(PLACE_GP_STAMP): | $(FLOORPLAN_STAMP)
	$(call restart,$(FROM_PLACE))
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(CHECK_LOGS)
	touch $@

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(call restart,$(FROM_PLACE))
	$(ORFS) clean_place
	$(ORFS) do-place
	$(CHECK_LOGS)
	touch $(PLACE_GP_STAMP) $@

# CLOCK TREES
cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call restart,$(FROM_CTS))
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(CHECK_LOGS)
	touch $@

# ROUTING
# Global routing is judged on its own (overflow, timing) before detailed routing starts.
grt: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	$(call restart,grt route eco finish gds)
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(CHECK_LOGS)
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(GRT_STAMP)
	$(call restart,route eco finish gds)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(CHECK_LOGS)
	touch $@

# ECO
# Timing repair on the routed block with extracted parasitics (flow/eco.tcl). It starts
# from the router's own result each time, and its result is the 5_route.odb that the
# final stage reads.
eco: $(ECO_STAMP)

$(ECO_STAMP): | $(ROUTE_STAMP)
	$(call restart,eco finish gds)
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_LOGS)/5_4_*
	cp -p $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	$(CHECK_LOGS)
	cp -p $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# FINAL REPORT AND GDS
finish: $(FINISH_STAMP)

$(FINISH_STAMP): | $(ECO_STAMP)
	$(call restart,finish gds)
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(CHECK_LOGS)
	touch $@

gds: $(GDS_STAMP)

$(GDS_STAMP): | $(FINISH_STAMP)
	$(call restart,gds)
	$(ORFS) do-gds
	touch $@

# CHECKS
check-floorplan: | $(PLACE_STAMP)
	openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl
