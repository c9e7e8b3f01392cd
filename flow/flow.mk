# Snowdrop-KFS flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/snowdrop_kfs/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/snowdrop_kfs/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/snowdrop_kfs/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

include $(FLOW_ROOT)/flow/orfs.mk

STAGE = $(PYTHON_EXE) $(FLOW_ROOT)/flow/stage.py
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PYTHON_EXE ?= python3

# Stage inputs, each with the settings of its stage
RTL_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")
FLOW_COMMON = flow/config.mk flow/orfs.mk flow/stage.py flow/parasitics.tcl flow/snowdrop_kfs.func.sdc
SYNTH_INPUTS = design.json $(RTL_FILES) $(FLOW_COMMON) flow/settings/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/settings/floorplan.mk flow/scan_swap.tcl flow/floorplan.py flow/floorplan.tcl \
  flow/macro_place.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = flow/settings/place.mk flow/place_prepare.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl flow/place_repair.tcl flow/place_report.tcl
CTS_INPUTS = flow/settings/cts.mk flow/cts_prepare.tcl flow/clock_gate_split.tcl flow/scan_stitch.tcl \
  flow/cts_finish.tcl flow/sram_clock_join.tcl
ROUTE_INPUTS = flow/settings/route.mk flow/route_prepare.tcl flow/route_repair.tcl flow/route_gcells.tcl
FINISH_INPUTS = flow/settings/finish.mk
ECO_REPAIR_INPUTS = flow/settings/eco.mk flow/eco_repair.tcl
ECO_ROUTE_INPUTS = flow/settings/eco.mk flow/eco_route.tcl flow/settings/route.mk flow/route_gcells.tcl

include $(FLOW_ROOT)/flow/settings/eco.mk
ECO_RESULTS = $(FLOW_WORK)/results/asap7/snowdrop_kfs/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/snowdrop_kfs/$(ECO_VARIANT)

# Run a stage unless its inputs and the stage before it are unchanged
# $(1) stage, $(2) stage before, $(3) result, $(4) inputs, $(5) flow targets
# $(6) environment of the stage's commands
define flow-stage
	cd $(FLOW_ROOT) && if $(STAGE) check $(STAMPS) $(1) $(2) $(3) -- $(4); then true; else \
	  $(6) $(ORFS) $(5) && $(STAGE) write $(STAMPS) $(1) $(2) $(3) -- $(4); fi
endef

# Route with jemalloc in place of the C library's allocator
# On flow run 8's database with four threads, the router's pin access took 19.5 minutes with it against 29.0 without,
# and its first tenth of routing 6.1 against 6.6 minutes, with the same memory. The routes of the two allocators were
# not compared.
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(ROUTE_ALLOCATOR)
route-allocator:
	@test -f $(ROUTE_ALLOCATOR) || { echo "route: $(ROUTE_ALLOCATOR) is missing (Debian package libjemalloc2)"; exit 1; }

# Stop before routing unless memory and swap together hold what the detailed router needs
# Both sides are in GiB (/proc/meminfo's kB are KiB). On gcells of ROUTE_GCELL_DBU the router peaked at 25.8 GiB in
# flow run 18's route stage and at 25.1 GiB in its ECO round one, so ROUTE_MEMORY_GIB leaves about a tenth over the
# larger figure.
ROUTE_MEMORY_GIB = 29
ROUTE_MEMORY_CHECK = awk -v need=$(ROUTE_MEMORY_GIB) '/^(MemTotal|SwapTotal):/ { total += $$2 } \
  END { have = total / 1048576; \
    if (have < need) { printf "route: memory and swap hold %.1f GiB, and the detailed router needs %d GiB\n", have, need; exit 1 } \
    printf "route: memory and swap hold %.1f GiB of the %d GiB that the detailed router needs\n", have, need }' /proc/meminfo
route-memory:
	@$(ROUTE_MEMORY_CHECK)

.PHONY: synth floorplan place cts route finish eco1-repair eco1 eco-repair eco flow outline placed-image routed-image route-allocator \
  route-memory

# Fail on a constraint that names nothing, which OpenSTA only warns about, and on a missing synthesis log.
synth:
	$(call flow-stage,synth,none,$(FLOW_RESULTS)/1_synth.odb,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)
	@test -s $(FLOW_LOGS)/1_synth.log || { echo "synth: $(FLOW_LOGS)/1_synth.log is missing or empty"; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] (.*'.*' not found|no valid objects)" $(FLOW_LOGS)/1_synth.log

floorplan: synth
	$(call flow-stage,floorplan,synth,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOORPLAN_INPUTS),do-floorplan)

place: floorplan
	$(call flow-stage,place,floorplan,$(PLACED_ODB),$(PLACE_INPUTS),do-place)

cts: place
	$(call flow-stage,cts,place,$(FLOW_RESULTS)/4_cts.odb,$(CTS_INPUTS),do-cts)

# Route on 12 threads
# The router's memory grows with the area of the workers that it holds at once, not with its threads; the routes
# repeat exactly only at a fixed count.
ROUTE_THREADS = 12
route: cts route-allocator
	$(call flow-stage,route,cts,$(FLOW_RESULTS)/5_route.odb,$(ROUTE_INPUTS),NUM_CORES=$(ROUTE_THREADS) do-route,$(ROUTE_MEMORY_CHECK) && $(ROUTE_ENV))

finish: route
	$(call flow-stage,finish,route,$(FLOW_RESULTS)/6_final.gds,$(FINISH_INPUTS),do-finish do-gds)

# Repair what the finished design still misses, on its extracted parasitics, and route the changed nets again
# The design before each round is left as it was. The repair and the routing are stamped apart, so that a failed
# routing starts again from the repaired database.
# $(1) stage name, $(2) stage before, $(3) variant, $(4) variant read, $(5) router report of the variant read,
# $(6) parasitics of the changed nets (global_routing or placement)
define eco-repair-stage
	$(call flow-stage,$(1)_repair,$(2),$(FLOW_WORK)/results/asap7/snowdrop_kfs/$(3)/eco_repaired.odb,$(ECO_REPAIR_INPUTS),\
	  FLOW_VARIANT=$(3) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=7_1_eco_repair run,\
	  ECO_INPUT_VARIANT=$(4) ECO_INPUT_DRC=$(5) ECO_ESTIMATE=$(6))
endef

# The routing is tried up to three times: a stop on DRT-1231 records the nets without pin access in
# eco_access_nets.txt, and the next attempt routes them too. Any other failure stops at once.
# $(1) stage name, $(2) variant
define eco-route-stage
	cd $(FLOW_ROOT) && access=$(FLOW_WORK)/results/asap7/snowdrop_kfs/$(2)/eco_access_nets.txt && \
	if $(STAGE) check $(STAMPS) $(1) $(1)_repair $(FLOW_WORK)/results/asap7/snowdrop_kfs/$(2)/6_final.gds -- \
	  $(ECO_ROUTE_INPUTS); then true; else \
	  $(ROUTE_MEMORY_CHECK) || exit 1; \
	  for attempt in 1 2 3; do \
	    before=$$(cat $$access 2>/dev/null | wc -l); \
	    if $(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(2) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=7_2_eco_route run do-gds; then \
	      $(STAGE) write $(STAMPS) $(1) $(1)_repair $(FLOW_WORK)/results/asap7/snowdrop_kfs/$(2)/6_final.gds -- \
	        $(ECO_ROUTE_INPUTS); exit $$?; fi; \
	    after=$$(cat $$access 2>/dev/null | wc -l); \
	    if [ $$after -le $$before ]; then echo "$(1): routing failed, not on pin access"; exit 1; fi; \
	    echo "$(1): attempt $$attempt stopped on pin access, $$after nets recorded"; \
	  done; echo "$(1): three attempts stopped on pin access"; exit 1; fi
endef

# Round one on the finished design
eco1-repair: finish
	$(call eco-repair-stage,eco,finish,$(ECO_ROUND1_VARIANT),$(FLOW_VARIANT),5_route_drc.rpt,global_routing)

eco1: eco1-repair route-allocator
	$(call eco-route-stage,eco,$(ECO_ROUND1_VARIANT))

# Round two on round one's routed result
eco-repair: eco1
	$(call eco-repair-stage,eco2,eco,$(ECO_VARIANT),$(ECO_ROUND1_VARIANT),eco_route_drc.rpt,placement)

eco: eco-repair route-allocator
	$(call eco-route-stage,eco2,$(ECO_VARIANT))

flow: eco

# Outline that the present synthesis needs
outline: synth
	python3 $(FLOW_ROOT)/flow/floorplan.py size $(FLOW_REPORTS)/synth_stat.txt $(FLOW_ROOT)/flow/settings/floorplan.mk

# Pictures of the placed design and of the routed one after the ECO rounds
placed-image: place
	IMAGE_ODB=$(PLACED_ODB) IMAGE_FULL=$(FLOW_WORK)/placed_full.png IMAGE_PNG=$(FLOW_ROOT)/runs/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/layout_image.tcl

routed-image: eco
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_FULL=$(FLOW_WORK)/routed_full.png IMAGE_PNG=$(FLOW_ROOT)/runs/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/layout_image.tcl
