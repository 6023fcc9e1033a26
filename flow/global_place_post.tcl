# AFTER GLOBAL PLACEMENT
# The chains are stitched by location, and the constraints are held to the stitched design
# here, where the flow of every landing stops.
source $::env(DESIGN_DIR)/scan_stitch.tcl
estimate_parasitics -placement
source $::env(DESIGN_DIR)/check_setup.tcl
