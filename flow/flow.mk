FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_CORES ?= 8

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The copy's views, from the copy level (flow/copy.mk), and the top's
# run-time copy of its abstract.
DDRC_COPY_VIEWS ?= $(CURDIR)/build/copy/views
DDRC_COPY_FLOORPLAN_DB ?= $(CURDIR)/build/copy/results/2_floorplan.odb
COPY_TOP_LEF := $(FLOW_BUILD)/objects/ddrc_copy_top.lef

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DDRC_COPY_VIEWS=$(DDRC_COPY_VIEWS) \
	DDRC_COPY_FLOORPLAN_DB=$(DDRC_COPY_FLOORPLAN_DB) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan global_place place cts grt route final check_floorplan

$(COPY_TOP_LEF): $(DDRC_COPY_VIEWS)/ddrc_copy.lef flow/copy_lef.py
	mkdir -p $(dir $@)
	python3 flow/copy_lef.py $< $@

synth: $(COPY_TOP_LEF)
	$(ORFS) synth

floorplan: $(COPY_TOP_LEF)
	$(ORFS) floorplan

global_place: $(COPY_TOP_LEF)
	$(ORFS) 3_3_place_gp

place: $(COPY_TOP_LEF)
	$(ORFS) place

cts: $(COPY_TOP_LEF)
	$(ORFS) cts

grt: $(COPY_TOP_LEF)
	$(ORFS) grt

# Detailed routing runs the project's own script (flow/detail_route.tcl);
# DDRC_ROUTE_END_ITER bounds its passes, at both levels. ORFS then places
# fill from the routed database. The recorded runs routed with at most 30:
# copy-19 was clean after 9 passes, and top20 kept the same four markers
# over its last 15 of 30 passes (runs/top-route-7.rst).
DDRC_ROUTE_END_ITER ?= 30
export DDRC_ROUTE_END_ITER

# Like the stock stages, it follows the previous stage's database only, so a
# fresh checkout does not route again.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

# Nets that the detailed route leaves with markers can be routed again,
# globally and in detail, on the routed database (flow/route_eco.tcl). The
# route's own database stays as 5_2_route_base.odb. On top20 it left the same
# four markers on the one net it took (runs/top-route-7.rst), so the route
# does not run it by itself.
ROUTE_DRC := $(FLOW_BUILD)/reports/5_route_drc.rpt
define ROUTE_ECO
if grep -q '^violation type' $(ROUTE_DRC); then \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_base.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	    DDRC_ECO_IN=$(FLOW_RESULTS)/5_2_route_base.odb DDRC_ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb \
	    DDRC_ECO_DRC=$(ROUTE_DRC); \
	fi
endef

.PHONY: route-eco
route-eco:
	$(ROUTE_ECO)

$(FLOW_RESULTS)/5_1_grt.odb:
	$(ORFS) grt

route: grt $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) route

final: route
	$(ORFS) finish

# Floorplan and scan targets, on the legalized placement.
check_floorplan: place
	DDRC_PLACED=$(FLOW_RESULTS)/3_place.odb DDRC_LEVEL=top \
	DDRC_COPY_FLOORPLAN_DB=$(DDRC_COPY_FLOORPLAN_DB) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
