# TIMING AT BOTH CORNERS
# The stock report reads the extracted parasitics once, for one corner. The kit has a
# single set of extraction rules, so each corner reads the same SPEF on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(DESIGN_DIR)/timing_summary.tcl

foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
      > $::env(REPORTS_DIR)/6_final_${corner}_${delay}.rpt
  }
}
