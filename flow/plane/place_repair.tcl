# SETUP REPAIR
# The floorplan is judged by placed setup slack, so setup is repaired here
# already and not only after the clock tree. Hold waits for the tree.
repair_timing_helper -setup -skip_last_gasp
