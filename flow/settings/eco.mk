# ECO settings

# The ECO runs in two rounds, each a repair on extracted parasitics and a routing of the nets that it changed. Round
# one reads the finished design of the flow's own variant; round two reads round one's routed and extracted result,
# so that what round one's routing lost against its estimate is repaired on extracted parasitics again. ECO_VARIANT
# is the last round's variant, which sign-off and the views read.
ECO_VARIANT ?= eco2
ECO_ROUND1_VARIANT = eco
export ECO_INPUT_VARIANT = $(FLOW_VARIANT)
export ECO_INPUT_DRC = 5_route_drc.rpt
export ECO_ESTIMATE = global_routing
export ECO_SLEW_MARGIN = 10
# A net whose load pins the slew repair leaves over ECO_SLEW_MARGIN is cut into groups of at most ECO_SLEW_SPLIT_LOADS
# pins and ECO_SLEW_SPLIT_SPAN_UM of width and height, each behind one buffer. The 43 test enable pins of the stub
# screen's seed clock gates make four groups of 10 or 11 pins.
export ECO_SLEW_SPLIT_LOADS = 12
export ECO_SLEW_SPLIT_SPAN_UM = 40
export ECO_SLEW_SPLIT_BUFFER = BUFx4_ASAP7_75t_R
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_PASSES = 100
export ECO_HOLD_MARGIN = 5
# A hold miss that the hold repair leaves without a new cell on its path gets the first of these delay cells, longest
# delay first, that leaves its setup slack at ECO_HOLD_CELL_SETUP_MARGIN or more.
export ECO_HOLD_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
# The delay cell's setup check times the cell's new wires from estimates. In flow run 13 the routing of round one
# read the three register file write data pins that took a cell 31 to 36 ps slower than that check, so the check
# keeps 36 ps for the routing on top of ECO_SETUP_MARGIN.
export ECO_HOLD_CELL_SETUP_MARGIN = 41
