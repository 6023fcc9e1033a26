# ORFS is run from the project's root, so every path below stays relative to the checkout.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
KIT_DIR := build/kit
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fedaia_dpd/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fedaia_dpd/base
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by our own scripts.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(RTL_FILES)"

CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: kit synth floorplan place-gp place check-floorplan

# KIT
kit: $(KIT_DIR)/asap7/config.mk

$(KIT_DIR)/asap7/config.mk: flow/kit.sh
	sh flow/kit.sh $(KIT_DIR)
	touch $@

# STAGES
# Each stage is run again from scratch when its inputs or our hooks change. ORFS's own
# dependencies are bypassed (do- targets), because it would synthesize again on any change
# of the constraints.
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(KIT_DIR)/asap7/config.mk $(RTL_FILES) flow/config.mk flow/synth.tcl
	$(ORFS) clean_synth
	$(ORFS) $@

# New constraints need no new netlist.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(CONSTRAINTS)
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	sh scripts/check_flow_logs.sh $(FLOW_LOGS) || { rm -f $@; exit 1; }
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/plan.tcl flow/die.tcl flow/scan_swap.tcl \
		flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	sh scripts/check_flow_logs.sh $(FLOW_LOGS) || { rm -f $@; exit 1; }

# Global placement with the scan chains stitched: where CI stops.
place-gp: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place_post.tcl \
		flow/scan_stitch.tcl flow/check_setup.tcl
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	sh scripts/check_flow_logs.sh $(FLOW_LOGS) || { rm -f $@; exit 1; }

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place_post.tcl \
		flow/scan_stitch.tcl flow/repair_setup.tcl flow/check_setup.tcl
	$(ORFS) clean_place
	$(ORFS) do-place
	sh scripts/check_flow_logs.sh $(FLOW_LOGS) || { rm -f $@; exit 1; }

# CHECKS
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl
