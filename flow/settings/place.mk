# Placement settings

# The timing-driven placer first strips the synthesis buffers and then rebuffers every net inside its own loop,
# which did not finish one pass in 15 minutes at 72,000 cells. Timing is repaired after placement instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_prepare.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# The stock metrics reports take minutes a stage at this size, and flow/place_report.tcl writes the figures used.
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
