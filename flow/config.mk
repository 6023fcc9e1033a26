export DESIGN_NAME = fedaia_dpd
export DESIGN_NICKNAME = fedaia_dpd
export PLATFORM = asap7
export PLATFORM_DIR = build/kit/asap7

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc
export CORNER = WC
# LVT gives the flops and clock buffers. With SLVT allowed, run place_slvt_4c82dc0 held 12% SLVT
# cells after synthesis and 6.5% after placement, against the 28% allowed.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# ABC's area script maps against the clock with map -B, and placed 10 to 20 ps better than the
# speed script with SLVT allowed (runs/abc_area_533448c.rst). flow/synth.tcl runs it with one
# &syn2 pass ahead of dch, which otherwise stops on an assertion for this netlist.
export ABC_AREA = 1
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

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

# FLOORPLAN
export FLOW_PLAN ?= flow/plan.tcl
export PRE_FLOORPLAN_TCL = flow/die.tcl
# Setup repair waits for placement: before it there is no wire to judge, and at this size
# the floorplan's own repair took minutes for little. The buffers from synthesis go here.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The stage summaries are skipped to save time. Placement ends with a timing summary of
# its own (flow/check_setup.tcl).
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL = flow/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/check_setup.tcl
