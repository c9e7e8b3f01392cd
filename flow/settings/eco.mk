# ECO settings

# The ECO reads the finished design of the flow's own variant and writes its results under a variant of its own.
ECO_VARIANT ?= eco
export ECO_INPUT_VARIANT = $(FLOW_VARIANT)
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_PASSES = 100
export ECO_HOLD_MARGIN = 5
