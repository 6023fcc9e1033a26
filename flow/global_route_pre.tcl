# HOLD MARGIN AT GLOBAL ROUTE
# Detailed routing and extraction took up to 13 ps of hold slack at FF from the scan inputs
# after global routing (run route_c60f219), so this stage's repair keeps 25 ps where the tree
# stage keeps 10. The repair reads the margin when it runs, so it is raised here alone.
set ::env(HOLD_SLACK_MARGIN) 25
