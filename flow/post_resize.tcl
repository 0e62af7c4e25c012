# Setup repair ahead of legalization

# Placed timing is judged at this stage, so we repair setup here with ideal
# clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
