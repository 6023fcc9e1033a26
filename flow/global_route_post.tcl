# CLOCK BALANCE
source $::env(DESIGN_DIR)/clock_balance.tcl

# PORT HOLD MARGIN
# An input's hold counts from the mean clock arrival, and no launching leaf moves with the
# capturing one when extraction puts that leaf off its estimate. In run route_f60705e,
# scan_in[3] into a leaf beside the coefficient RAM kept +5 ps here and missed by 3.1 ps at
# sign-off. Hold is repaired once more after the clock balance, which also catches what the
# balance took from hold, with every input's minimum delay 20 ps under its budget. The
# budgets are then set back exactly as the stage read them; unset comes first because a
# minimum input delay given with -add_delay only ever moves down.
set port_margin 20.0
set budgets {}
set stream [open $::env(RESULTS_DIR)/4_cts.sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_input_delay (\S+) (-clock (\[get_clocks [^]]*\]) -min .* (\[get_ports \{[^\}]*\}\]))$} $line -> value rest clock ports]} {
    lappend budgets [list $value $rest $clock $ports]
  }
}
close $stream
utl::info FLW 975 [format "port hold margin: %d minimum input delays lowered by %.0f ps" [llength $budgets] $port_margin]

proc set_budgets {budgets offset} {
  foreach budget $budgets {
    lassign $budget value rest clock ports
    eval unset_input_delay -min -clock $clock $ports
    eval set_input_delay [expr {$value - $offset}] $rest
  }
}
set_budgets $budgets $port_margin
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
set_budgets $budgets 0.0
estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
source $::env(DESIGN_DIR)/timing_summary.tcl
