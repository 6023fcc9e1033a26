export DESIGN_NAME = fedaia_dpd
export DESIGN_NICKNAME = fedaia_dpd
export PLATFORM = asap7
export PLATFORM_DIR = build/kit/asap7

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# Repair sees the slow and the fast corner at once. The SRAMs have a single view, used in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The stage summaries are skipped to save time. Placement, the clock tree and global
# routing end with timing summaries of their own (flow/check_setup.tcl, flow/timing_summary.tcl).
export SKIP_REPORT_METRICS = 1

# STAGES
# Each stage's settings are in a file of their own, so that a change reruns only the
# stages from that one on (flow/flow.mk).
include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/finish.mk
