# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_KEEP_MODULES = kalman_worker*
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1039.6
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
