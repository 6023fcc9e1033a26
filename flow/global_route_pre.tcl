# HOLD MARGIN AT GLOBAL ROUTE
# A margin of 25 ps put 12,385 endpoints under repair (10 ps put 305), because most scan
# links between two leaves sit under it, and the repair had not ended after 43 minutes
# (run record hold_3a4e6ff). The stage keeps the tree stage's 10 ps, and the few picoseconds
# that extraction takes from scan-input hold are repaired on the routed block (flow/eco.tcl).
set ::env(HOLD_SLACK_MARGIN) 10
