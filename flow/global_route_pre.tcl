# HOLD MARGIN AT GLOBAL ROUTE
# A margin of 25 ps put 12,385 endpoints under repair (10 ps put 305), because most scan
# links between two leaves sit under it, and the repair had not ended after 43 minutes
# (run record hold_3a4e6ff). The stage keeps the tree stage's 10 ps, and the few picoseconds
# that extraction takes from scan-input hold are repaired on the routed block (flow/eco.tcl).
set ::env(HOLD_SLACK_MARGIN) 10

# PORT HOLD MARGIN
# An input's hold counts from the mean clock arrival, and no launching leaf moves with the
# capturing one when extraction puts that leaf off its estimate. In run route_f60705e,
# scan_in[3] into a leaf beside the coefficient RAM kept +5 ps here and missed by 3.1 ps at
# sign-off. The stage's repair therefore sees every input's minimum delay 20 ps under its
# budget, and flow/global_route_post.tcl sets the budgets back exactly as the stage read
# them. Unset comes first, because a minimum input delay given with -add_delay only ever
# moves down.
set port_margin 20.0
set ::port_budgets {}
set stream [open $::env(RESULTS_DIR)/4_cts.sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_input_delay (\S+) (-clock (\[get_clocks [^]]*\]) -min .* (\[get_ports \{[^\}]*\}\]))$} $line -> value rest clock ports]} {
    lappend ::port_budgets [list $value $rest $clock $ports]
  }
}
close $stream

proc set_port_budgets {offset} {
  foreach budget $::port_budgets {
    lassign $budget value rest clock ports
    eval unset_input_delay -min -clock $clock $ports
    eval set_input_delay [expr {$value - $offset}] $rest
  }
}
set_port_budgets $port_margin
utl::info FLW 975 [format "port hold margin: %d minimum input delays lowered by %.0f ps" [llength $::port_budgets] $port_margin]

# NO BUFFER REMOVAL
# The stage repairs design before timing, so a buffer that the setup repair removes leaves
# its loads on the net above with nothing after it to repair their slew. In the trial of
# a3e8a12 it removed a BUFx2 of 32 scan-enable loads and left its driver, another BUFx2,
# with 50, at 370 ps extracted against the 320 ps limit.
set ::env(SKIP_BUFFER_REMOVAL) 1
