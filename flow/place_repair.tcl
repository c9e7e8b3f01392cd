# Setup repair after placement

# Repair the worst fifth of the failing endpoints at SS, in at most 500 passes. This bounds the run time at about
# half an hour, and the clock tree stage repairs again with the tree's own latencies.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 500 -verbose
