# AFTER GLOBAL PLACEMENT
# Spare cells and the revision pairs are placed, the chains are stitched by location, and the constraints are held to the stitched design
# here, where the flow of every landing stops.
# ORFS sources this hook inside a procedure, and the spare placement shares its tables
# between procedures, so it runs at global level.
uplevel #0 [list source $::env(DESIGN_DIR)/spares.tcl]
source $::env(DESIGN_DIR)/scan_stitch.tcl
estimate_parasitics -placement
source $::env(DESIGN_DIR)/check_setup.tcl
