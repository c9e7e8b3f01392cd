# Flow command

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
# The flow's own steps run one at a time, because its floorplan rules are not safe under make -j.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*'
