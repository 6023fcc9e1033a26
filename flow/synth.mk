export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc
export CORNER = WC
# LVT comes first, so flops and clock buffers are LVT. Run place_slvt_4c82dc0 held 6.5% SLVT
# cells after placement, against the 28% allowed.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# ABC's area script (dch, then map with area recovery) placed 10 to 20 ps better than the
# speed script with SLVT allowed (runs/abc_area_533448c.rst). flow/synth.tcl runs it with one
# &syn2 pass ahead of dch, which otherwise stops on an assertion for this netlist.
export ABC_AREA = 1
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
