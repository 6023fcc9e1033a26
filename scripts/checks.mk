CHECKS_MK := $(lastword $(MAKEFILE_LIST))
PYTHON ?= python3
CHECKS_THREADS ?= 2
CHECKS_VERILATOR_THREADS ?= 4

CHECKS_RESULTS ?= build/flow/results/asap7/fedaia_dpd/base
CHECKS_LOGS ?= $(subst /results/,/logs/,$(CHECKS_RESULTS))
CHECKS_WORK ?= build/checks

# The routed database once it exists, else the placed one
CHECKS_DB = $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_place.odb)

.PHONY: own-checks scan-netlist scan-shift four-state targets spare-reach revision power-table sram-pins

# ALL
# Every check runs, whatever the ones before it gave.
own-checks:
	@status=0; \
	for check in four-state targets scan-shift spare-reach revision; do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) $$check || status=1; \
	done; \
	exit $$status

# SCAN SHIFT
scan-netlist: $(CHECKS_WORK)/scan_shift/fedaia_dpd.v

$(CHECKS_WORK)/scan_shift/fedaia_dpd.v: $(CHECKS_DB) scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/scan_shift_netlist.tcl

scan-shift: $(CHECKS_WORK)/scan_shift/fedaia_dpd.v
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --netlist $< --log $(CHECKS_LOGS)/4_1_cts.log \
		--work $(CHECKS_WORK)/scan_shift --threads $(CHECKS_VERILATOR_THREADS)

# FOUR-STATE RESET
four-state:
	TMPDIR=/tmp $(PYTHON) scripts/four_state.py --work $(CHECKS_WORK)/four_state

# TARGETS
# The targets that sign-off does not measure, then the floorplan and scan check.
targets:
	@status=0; \
	RESULTS=$(CHECKS_RESULTS) openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/targets.tcl || status=1; \
	FLOORPLAN_DB=$(CHECKS_RESULTS)/2_floorplan.odb PLACED_DB=$(CHECKS_DB) \
		openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# SPARE CELLS
# Reach of the clusters over the rows, with a distance map in $(CHECKS_WORK)/spare_reach.
spare-reach:
	SPARE_DB=$(CHECKS_DB) SPARE_WORK=$(CHECKS_WORK)/spare_reach \
		openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/spare_reach.tcl

# REVISION CELLS
# REVISION, when set, overrides the value in the RTL.
revision:
	REVISION_DB=$(CHECKS_DB) openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/revision_check.tcl

# SIGN-OFF POWER
# The power of a sign-off run by class, unit and SRAM, as power.rst and power.tsv in $(POWER_WORK).
POWER_SIGNOFF ?= build/signoff/full
POWER_WORK ?= $(CHECKS_WORK)/power
POWER_DB ?= $(CHECKS_RESULTS)/6_final.odb
POWER_KIT ?= build/kit/asap7
POWER_LIMITS ?= signoff/fedaia_dpd.limits.toml

power-table:
	mkdir -p $(POWER_WORK)
	UNITS_DB=$(POWER_DB) UNITS_OUT=$(POWER_WORK)/units.tsv UNITS_KIT=$(POWER_KIT) \
		UNITS_SPEF=$(POWER_SIGNOFF)/parasitics/SS.spef UNITS_PORTS=$(POWER_SIGNOFF)/power/ports.sdc \
		openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/power_units.tcl
	$(PYTHON) scripts/power_table.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
		--report $(POWER_SIGNOFF)/report.json --activity $(POWER_SIGNOFF)/activity/activity.tcl \
		--units $(POWER_WORK)/units.tsv --limits $(POWER_LIMITS) \
		--liberty $(sort $(wildcard $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_*.lib*)) --out $(POWER_WORK)

# SRAM PINS
# Each SRAM's clock against the registers that launch into it and capture from it, the worst
# setup and hold at its pins and the hold buffers at its inputs, at SS and at FF on the
# parasitics of a sign-off run (SRAM_SIGNOFF, default build/signoff/full). A report, not a check.
SRAM_SIGNOFF ?= build/signoff/full
SRAM_DB ?= $(CHECKS_DB)
sram-pins:
	@mkdir -p $(CHECKS_WORK)/sram_pins; status=0; \
	for corner in slow fast; do \
		stem=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
		log=$(CHECKS_WORK)/sram_pins/$$corner.log; \
		SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SIGNOFF)/parasitics/$$stem.spef CORNER=$$corner \
			openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/sram_pins.tcl > $$log 2>&1 || status=1; \
		grep "sram_pins:" $$log || status=1; \
	done; \
	exit $$status

