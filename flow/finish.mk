# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = flow/final_report_post.tcl
