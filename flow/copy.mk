# COPY LEVEL
# ddrc_copy is hardened on its own from flow/copy/config.mk into build/copy.
COPY_BUILD   ?= $(CURDIR)/build/copy
COPY_RESULTS := $(COPY_BUILD)/results
COPY_CONFIG  := signoff/ddrc_copy.toml
COPY_OUT     ?= build/signoff/copy
COPY_SIGNOFF_JOBS ?= 8

COPY_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/copy/config.mk \
	WORK_HOME=$(COPY_BUILD) \
	RESULTS_DIR=$(COPY_RESULTS) \
	LOG_DIR=$(COPY_BUILD)/logs \
	REPORTS_DIR=$(COPY_BUILD)/reports \
	OBJECTS_DIR=$(COPY_BUILD)/objects \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: copy-synth copy-floorplan copy-global-place copy-place copy-cts copy-grt \
        copy-route copy-final copy-views copy-early copy-signoff copy-ci

copy-synth:
	$(COPY_ORFS) synth

# PIN ORDER
# flow/copy/pin_order.tsv is generated from the top's synthesized netlist
# and committed, since the top's synthesis reads a view of the copy.
COPY_PIN_ORDER_DIR ?= $(COPY_BUILD)/pin_order
.PHONY: copy-pin-order
copy-pin-order: synth
	mkdir -p $(COPY_PIN_ORDER_DIR)
	DDRC_TOP_SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb DDRC_FLOW=$(CURDIR)/flow \
	DDRC_PIN_ORDER_DIR=$(COPY_PIN_ORDER_DIR) \
	  openroad -exit -no_init -no_splash flow/copy/pin_order_dump.tcl
	python3 flow/copy/pin_order.py $(COPY_PIN_ORDER_DIR)/netlist.tsv \
	  $(COPY_PIN_ORDER_DIR)/ports.tsv flow/copy/pin_order.tsv

copy-floorplan:
	$(COPY_ORFS) floorplan

copy-global-place:
	$(COPY_ORFS) 3_3_place_gp

copy-place:
	$(COPY_ORFS) place

copy-cts:
	$(COPY_ORFS) cts

copy-grt:
	$(COPY_ORFS) grt

$(COPY_RESULTS)/5_2_route.odb: $(COPY_RESULTS)/5_1_grt.odb
	$(COPY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

$(COPY_RESULTS)/5_1_grt.odb:
	$(COPY_ORFS) grt

# REPAIR ON THE ROUTED DATABASE
# Not in the chain to the GDS: its route of only the changed nets on copy-8
# reported a million markers in its first pass (runs/copy-8.rst,
# runs/copy-10.rst), so by default every net is routed again from its guides
# (COPY_ECO_REROUTE_ALL). It writes into its own folder.
COPY_ECO_DIR ?= $(COPY_BUILD)/eco
COPY_ECO_REROUTE_ALL ?= 1
COPY_ECO_MAX_WIRE_LENGTH ?= 100
.PHONY: copy-eco
copy-eco: $(COPY_RESULTS)/5_2_route.odb
	mkdir -p $(COPY_ECO_DIR)/results
	cp $(COPY_RESULTS)/5_2_route.odb $(COPY_ECO_DIR)/results/5_2_route_base.odb
	cp $(COPY_RESULTS)/4_cts.sdc $(COPY_ECO_DIR)/results/
	$(COPY_ORFS) run RESULTS_DIR=$(COPY_ECO_DIR)/results LOG_DIR=$(COPY_ECO_DIR) REPORTS_DIR=$(COPY_ECO_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/copy/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	  DDRC_ECO_MAX_WIRE_LENGTH=$(COPY_ECO_MAX_WIRE_LENGTH) \
	  DDRC_ECO_IN=5_2_route_base.odb DDRC_ECO_OUT=$(COPY_ECO_DIR)/results/5_2_route_eco.odb
	$(COPY_ORFS) run RESULTS_DIR=$(COPY_ECO_DIR)/results LOG_DIR=$(COPY_ECO_DIR) REPORTS_DIR=$(COPY_ECO_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/copy/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route \
	  DDRC_ECO_REROUTE_ALL=$(COPY_ECO_REROUTE_ALL) DDRC_ECO_IN=$(COPY_ECO_DIR)/results/5_2_route_eco.odb DDRC_ECO_OUT=$(COPY_ECO_DIR)/results/5_2_route.odb

copy-route: copy-grt $(COPY_RESULTS)/5_2_route.odb
	$(COPY_ORFS) route

copy-final: copy-route
	$(COPY_ORFS) finish

# ORFS's finish merges the GDS again at each call (a phony prerequisite of
# its merge rule). The targets that read the finished copy therefore ask for
# the GDS file, which is made once, so the GDS that the views copy and the
# one the copy's sign-off judges stay the same file.
$(COPY_RESULTS)/6_final.gds: $(COPY_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory copy-final

copy-early: copy-place
	signoff run $(COPY_CONFIG) --early $(COPY_RESULTS)/3_place.odb --out $(COPY_OUT).early

# Floorplan and scan targets of the copy, on its legalized placement.
define copy_check_floorplan
DDRC_PLACED=$(1) DDRC_LEVEL=copy DDRC_FLOW_CONFIG=flow/copy/config.mk \
  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
endef
.PHONY: copy-check-floorplan
copy-check-floorplan: copy-place
	$(call copy_check_floorplan,$(COPY_RESULTS)/3_place.odb)

# CI runs the copy through global placement, then the early check and the
# floorplan check on that placement side by side. The copy's floorplan
# check has no item that needs legal sites (it passed on copy-6's global
# placement as on its legalized one), so CI leaves out the copy's
# legalization.
.PHONY: copy-ci copy-ci-checks copy-ci-early copy-ci-floorplan
copy-ci: copy-global-place
	$(MAKE) --no-print-directory -j2 copy-ci-early copy-ci-floorplan

copy-ci-early:
	signoff run $(COPY_CONFIG) --early $(COPY_RESULTS)/3_3_place_gp.odb --out $(COPY_OUT).early

copy-ci-floorplan:
	$(call copy_check_floorplan,$(COPY_RESULTS)/3_3_place_gp.odb)

copy-signoff: $(COPY_RESULTS)/6_final.gds
	signoff run $(COPY_CONFIG) -j $(COPY_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(COPY_OUT)

# COPY EDGE IN THE FLAT BLOCK
# Times the routed flat block at copy A's pins, at SS and FF, for the port
# budgets. The flat block's sign-off output holds its layout and extraction.
# It reads a sign-off output of the flat block (run-1, commit 847cb15), which
# this checkout no longer builds, so both inputs must be given.
COPY_EDGE_RUN   ?= build/flat/signoff
COPY_EDGE_SYNTH ?= build/flat/results/1_2_yosys.v
COPY_EDGE_DIR   ?= $(COPY_BUILD)/edge

.PHONY: copy-edge
copy-edge:
	mkdir -p $(COPY_EDGE_DIR)
	flow/copy/edge_pins.py $(COPY_EDGE_RUN)/layout/final.v $(COPY_EDGE_SYNTH) u_copy_a $(COPY_EDGE_DIR)/pins.tsv
	for corner in SS FF; do \
	  DDRC_CORNER=$$corner DDRC_DB=$(COPY_EDGE_RUN)/layout/final.odb \
	  DDRC_SPEF=$(COPY_EDGE_RUN)/parasitics/$$corner.spef DDRC_SDC=constraints/ddrc_func.sdc \
	  DDRC_COPY_INSTANCE=u_copy_a DDRC_PIN_LIST=$(COPY_EDGE_DIR)/pins.tsv \
	  DDRC_REPORT=$(COPY_EDGE_DIR)/edge_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads $(FLOW_CORES) flow/copy/edge_timing.tcl \
	    > $(COPY_EDGE_DIR)/edge_$$corner.log 2>&1 || exit 1; \
	done
	flow/copy/edge_summary.py $(COPY_EDGE_DIR)/edge_SS.tsv $(COPY_EDGE_DIR)/edge_FF.tsv > $(COPY_EDGE_DIR)/summary.tsv

# COPY VIEWS
# LEF, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, GDS and
# SDC of the routed copy, as the top's views target writes them.
COPY_VIEWS_DIR  ?= build/copy/views
COPY_VIEWS_WORK ?= build/copy/views_work
COPY_VIEWS_DB   ?= $(COPY_RESULTS)/6_final.odb
COPY_SPEF_DIR   ?=
# The abstract leaves M6 open over the west 1.08 um, two M6 tracks short of
# the strip in which the copy routes no signal on M6 (DDRC_COPY_M6_KEEPOUT,
# 1.28 um in flow/copy/config.mk).
COPY_VIEW_M6_OPEN ?= 1.08

define copy_views_session
DDRC_CORNER=$(1) DDRC_LIBS="$$(cat $(COPY_VIEWS_WORK)/$(1).libs)" DDRC_DB=$(COPY_VIEWS_DB) DDRC_SDC=$(COPY_VIEWS_WORK)/ddrc_copy_func_model.sdc DDRC_SPEF_DIR=$(COPY_SPEF_DIR) DDRC_PLATFORM=$(FLOW_HOME)/platforms/asap7 DDRC_VIEWS=$(COPY_VIEWS_DIR) DDRC_SOURCES=$(COPY_VIEWS_WORK)/sources.$(1) openroad -exit -no_init -no_splash -threads $(FLOW_CORES) flow/copy/views.tcl > $(COPY_VIEWS_WORK)/$(1).log 2>&1
endef

# Each corner's view needs a session of its own, so the three run side by
# side; each log is printed once all have ended.
define corner_sessions
status=0; pids=; for corner in SS TT FF; do ( $(call $(1),$$corner) ) & pids="$$pids $$!"; done; for pid in $$pids; do wait $$pid || status=1; done; for corner in SS TT FF; do tail -n 3 $(2)/$$corner.log; done; cat $(2)/sources.SS $(2)/sources.TT $(2)/sources.FF > $(2)/sources; exit $$status
endef

# The views are made again only when the copy's GDS is newer than their
# manifest: the top's whole flow follows the views' LEF, so writing them again
# at each call would start the top again from synthesis. The checkout's files
# are not prerequisites, since a checkout laid anew is newer than any build;
# after a change to the copy's SDC or to the scripts that write the views,
# remove the manifest.
copy-views: $(COPY_VIEWS_DIR)/manifest.txt

$(COPY_VIEWS_DIR)/manifest.txt: $(COPY_RESULTS)/6_final.gds
	ls -l $(COPY_VIEWS_DB) $(COPY_RESULTS)/6_final.gds
	rm -rf $(COPY_VIEWS_DIR) $(COPY_VIEWS_WORK)
	mkdir -p $(COPY_VIEWS_DIR) $(COPY_VIEWS_WORK)
	sed '/^set_driving_cell/d' constraints/ddrc_copy_func.sdc > $(COPY_VIEWS_WORK)/ddrc_copy_func_model.sdc
	$(COPY_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //' > $(COPY_VIEWS_WORK)/SS.libs
	$(COPY_ORFS) print-FAST_LIB_FILES | sed 's/^[^:]*: //' > $(COPY_VIEWS_WORK)/FF.libs
	sed 's/_SS_/_TT_/g' $(COPY_VIEWS_WORK)/SS.libs > $(COPY_VIEWS_WORK)/TT.libs
	$(call corner_sessions,copy_views_session,$(COPY_VIEWS_WORK))
	python3 flow/copy/view_lef.py $(COPY_VIEWS_DIR)/ddrc_copy.lef $(COPY_VIEW_M6_OPEN)
	cp constraints/ddrc_copy_func.sdc constraints/ddrc_copy_shift.sdc $(COPY_VIEWS_DIR)
	cp $(COPY_RESULTS)/6_final.gds $(COPY_VIEWS_DIR)/ddrc_copy.gds
	echo "ddrc_copy.gds $(COPY_RESULTS)/6_final.gds" >> $(COPY_VIEWS_WORK)/sources
	cp $(COPY_VIEWS_WORK)/sources $(COPY_VIEWS_DIR)/manifest.txt

# PLACED ABSTRACT
# LEF and Liberty of the globally placed copy, on placement estimates, so
# that the top can be floorplanned and placed before the copy is routed (CI).
# An abstract of the copy's first global placement (3_1_place_gp_skip_io),
# which would let the top start 8 minutes earlier, stopped the top's global
# placement in its timing-driven repair (RSZ-2008, wire step options empty,
# at an input buffer), so the top reads the abstract of the copy's full
# global placement.
COPY_ABSTRACT_DIR  ?= build/copy/abstract
COPY_ABSTRACT_WORK ?= build/copy/abstract_work
COPY_ABSTRACT_DB   ?= $(COPY_RESULTS)/3_3_place_gp.odb

define copy_abstract_session
DDRC_CORNER=$(1) DDRC_LIBS="$$(cat $(COPY_ABSTRACT_WORK)/$(1).libs)" DDRC_DB=$(COPY_ABSTRACT_DB) DDRC_SDC=$(COPY_ABSTRACT_WORK)/ddrc_copy_func_model.sdc DDRC_SPEF_DIR= DDRC_UNROUTED=1 DDRC_PLATFORM=$(FLOW_HOME)/platforms/asap7 DDRC_VIEWS=$(COPY_ABSTRACT_DIR) DDRC_SOURCES=$(COPY_ABSTRACT_WORK)/sources.$(1) openroad -exit -no_init -no_splash -threads $(FLOW_CORES) flow/copy/views.tcl > $(COPY_ABSTRACT_WORK)/$(1).log 2>&1
endef

.PHONY: copy-abstract
copy-abstract: copy-global-place
	rm -rf $(COPY_ABSTRACT_DIR) $(COPY_ABSTRACT_WORK)
	mkdir -p $(COPY_ABSTRACT_DIR) $(COPY_ABSTRACT_WORK)
	sed '/^set_driving_cell/d' constraints/ddrc_copy_func.sdc > $(COPY_ABSTRACT_WORK)/ddrc_copy_func_model.sdc
	$(COPY_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //' > $(COPY_ABSTRACT_WORK)/SS.libs
	$(COPY_ORFS) print-FAST_LIB_FILES | sed 's/^[^:]*: //' > $(COPY_ABSTRACT_WORK)/FF.libs
	sed 's/_SS_/_TT_/g' $(COPY_ABSTRACT_WORK)/SS.libs > $(COPY_ABSTRACT_WORK)/TT.libs
	$(call corner_sessions,copy_abstract_session,$(COPY_ABSTRACT_WORK))
	python3 flow/copy/view_lef.py $(COPY_ABSTRACT_DIR)/ddrc_copy.lef $(COPY_VIEW_M6_OPEN)
	cp $(COPY_ABSTRACT_WORK)/sources $(COPY_ABSTRACT_DIR)/manifest.txt
