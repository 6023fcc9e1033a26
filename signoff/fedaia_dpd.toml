include = ["signoff/fedaia_dpd.limits.toml", "signoff/fedaia_dpd.block.toml"]
design = "design.json"
patience = 3

# POWER AND SETUP
# Release 1.4 draws no more than release 1.3's 61.63 mW (run route_de7831a), on the same
# workload, period and corner, and keeps at least 15 ps of setup at SS in the functional
# mode, against release 1.3's 6.8 ps. (Release 1.3's goal was at most 74.6 mW, 90% of
# release 1.2's 82.89 mW.)
[[goal]]
figure = "power_mw"
max = 61.63

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[files]
synth = "build/flow/results/asap7/fedaia_dpd/base/1_synth.v"
odb = "build/flow/results/asap7/fedaia_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/fedaia_dpd/base/6_final.gds"

# OWN CHECKS
# Each project script of scripts/checks.mk, shown failing on a bad input of tests/cases.
[[fault]]
name = "scan_chain_skips_a_flop"
build = "make -f scripts/checks.mk scan-netlist && python3 tests/cases/scan_skip_flop.py build/checks/scan_shift/fedaia_dpd.v"
command = "make -f scripts/checks.mk scan-shift"
says = "scan_shift: FAIL chain"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/3_place.odb"]

[[fault]]
patch = "tests/cases/four_state_capture_gate.patch"
command = "make -f scripts/checks.mk four-state"
says = "four_state: FAIL register u_learning.u_capture"

# An update end that leaves the next capture's slot open: the drop after it closes that slot, and
# UPDATE_CYCLES of the following update counts from the dropped capture.
[[fault]]
name = "update_end_keeps_next_open"
patch = "tests/cases/update_end_keeps_next_open.patch"
command = "make bench-ages"
says = "BENCH FAIL update_ages: UPDATE_CYCLES"

[[fault]]
name = "slvt_over_share"
build = "openroad -exit -no_splash -threads 2 tests/cases/slvt_swap.tcl"
command = "make -f scripts/checks.mk targets"
says = "targets: FAIL slvt_share"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/6_final.spef",
         "build/flow/results/asap7/fedaia_dpd/base/3_place.odb", "build/flow/results/asap7/fedaia_dpd/base/2_floorplan.odb"]

# The routed database without its extracted parasitics: the clock trees are not measured on
# an estimate, and the check fails.
[[fault]]
name = "routed_without_parasitics"
build = "rm build/flow/results/asap7/fedaia_dpd/base/6_final.spef"
command = "make -f scripts/checks.mk targets"
says = "targets: FAIL clock_trees"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/6_final.spef",
         "build/flow/results/asap7/fedaia_dpd/base/3_place.odb", "build/flow/results/asap7/fedaia_dpd/base/2_floorplan.odb"]

[[fault]]
name = "views_pin_on_wrong_side"
build = "python3 tests/cases/views_bad_side.py build/views/fedaia_dpd.lef"
command = "make check-views-abstract"
says = "check_views: FAIL lef pin clk"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb"]

[[fault]]
name = "views_hold_understated"
build = "python3 tests/cases/views_bad_hold.py build/views/fedaia_dpd_slow.lib"
command = "make check-views-timing"
says = "check_views: FAIL slow hold rise s_axis_tdata[0]"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/views/fedaia_dpd_slow.spef",
         "build/views/fedaia_dpd_fast.spef"]

# The shift view SDC with the source of the sign-off installation put back: read where that
# installation is absent, it loses every port budget.
[[fault]]
name = "views_sdc_needs_signoff"
build = "python3 tests/cases/views_sdc_sourced.py build/views/fedaia_dpd_shift.sdc"
command = "make check-views-sdc"
says = "check_views: FAIL shift sdc line"
needs = ["build/views/fedaia_dpd.v", "build/views/fedaia_dpd_slow.spef", "build/views/fedaia_dpd_fast.spef"]

# A whole spare cluster moved onto another far away leaves its part of the rows out of reach.
[[fault]]
name = "spare_cluster_moved_away"
build = "openroad -exit -no_splash -threads 2 tests/cases/spare_far.tcl"
command = "make -f scripts/checks.mk spare-reach"
says = "spare_reach: FAIL reach"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/3_place.odb"]

[[fault]]
name = "revision_bit_on_wrong_cell"
build = "openroad -exit -no_splash -threads 2 tests/cases/revision_swapped.tcl"
command = "make -f scripts/checks.mk revision"
says = "revision: FAIL bit 0"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/3_place.odb"]

# The ECO stage's input check on a revision change whose names hold on any layout, which
# passes, and on one whose connect names a functional register, which it refuses. The
# drill's description names synthesized nets of the release 1.3 layout.
[[fault]]
name = "eco_connects_a_functional_cell"
build = "cp tests/cases/eco_outside_spares.txt tests/cases/eco_revision_swap.txt"
command = "make metal-eco-check ECO=revision ECO_FILE=tests/cases/eco_revision_swap.txt"
says = "names a cell outside the spares"
needs = ["build/flow/results/asap7/fedaia_dpd/base/6_final.odb", "build/flow/results/asap7/fedaia_dpd/base/6_final.sdc",
         "build/flow/results/asap7/fedaia_dpd/base/6_final.gds"]
