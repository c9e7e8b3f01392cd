# Clock tree settings

# Scan chains are stitched, the clock gates split by location and the SRAM clock pins detached before the tree
# is built. The tree builder runs from the core_clk pin at the middle of the south edge, so its trunk runs north
# to the sinks' centre, and an H-tree with sink clusters covers the worker and centre bands below it. Each gate
# copy drives its few flops directly, and the tree does not delay the free flops to match the gates. Timing is
# repaired in POST_CTS_TCL once the constraints are read again with the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
  -no_insertion_delay
export CLOCK_GATE_SPLIT_FLOPS = 10
export CLOCK_GATE_SPLIT_SPAN_UM = 20
export MIN_CLK_ROUTING_LAYER = M5
export HOLD_SLACK_MARGIN = 5
