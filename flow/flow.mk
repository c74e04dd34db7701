FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_CORES ?= 8

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan global_place place cts grt route final check_floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global_place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

# Detailed routing runs the project's own script (flow/detail_route.tcl);
# DDRC_ROUTE_END_ITER bounds its passes. ORFS then places fill from the
# routed database.
DDRC_ROUTE_END_ITER ?= 64
export DDRC_ROUTE_END_ITER

# Like the stock stages, it follows the previous stage's database only, so a
# fresh checkout does not route again.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

$(FLOW_RESULTS)/5_1_grt.odb:
	$(ORFS) grt

route: grt $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) route

final:
	$(ORFS) finish

# Floorplan and scan targets, on the legalized placement.
check_floorplan: place
	DDRC_PLACED=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
