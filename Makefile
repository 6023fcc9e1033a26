# PHYSICAL FLOW
# kit, synth, floorplan, place, check-floorplan, cts, route, gds
include flow/flow.mk
