# PROJECT CHECKS
# Each check writes build/reports/NAME.txt and fails when its target is
# missed or when it cannot run. Every check reads both levels: the top from
# build/flow and the copy from build/copy. The routed databases are the
# default. CHECK_STAGE=place reads the placed databases of both levels
# instead, and the reports then say so. The checks share build/checks and
# run one after another, each within four threads.
CHECK_STAGE        ?= final
CHECK_RESULTS      ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),build/flow/results)
CHECK_COPY_RESULTS ?= $(if $(COPY_RESULTS),$(COPY_RESULTS),build/copy/results)
CHECK_PLACED       ?= $(CHECK_RESULTS)/3_3_place_gp.odb
CHECK_COPY_PLACED  ?= $(CHECK_COPY_RESULTS)/3_3_place_gp.odb
CHECK_COPY_VIEWS   ?= $(if $(DDRC_COPY_VIEWS),$(DDRC_COPY_VIEWS),build/copy/views)
CHECK_SPEF_DIR     ?= build/signoff/full/parasitics
CHECK_COPY_SPEF_DIR ?= build/signoff/copy/parasitics
CHECK_REPORTS      ?= build/reports
CHECK_WORK         ?= build/checks
CHECK_OPENROAD     := openroad -exit -no_init -no_splash -threads 4

# A sign-off extraction names the netlist and database that sign-off
# exported beside it, whose tree buffer names lose their escaped slashes.
# Whatever reads the extraction reads those.
CHECK_TOP_NETLIST  ?= $(if $(wildcard $(CHECK_SPEF_DIR)/SS.spef),$(CHECK_SPEF_DIR)/../layout/final.v,$(CHECK_RESULTS)/6_final.v)
CHECK_COPY_NETLIST ?= $(if $(wildcard $(CHECK_COPY_SPEF_DIR)/SS.spef),$(CHECK_COPY_SPEF_DIR)/../layout/final.v,$(CHECK_COPY_RESULTS)/6_final.v)
# Without a sign-off extraction (as in the fault runs' copies, which hold
# none of sign-off's folders) the flat checks read the flow's own.
CHECK_TOP_SPEF     ?= $(if $(wildcard $(CHECK_SPEF_DIR)/SS.spef),,$(CHECK_RESULTS)/6_final.spef)
CHECK_COPY_SPEF    ?= $(if $(wildcard $(CHECK_COPY_SPEF_DIR)/SS.spef),,$(CHECK_COPY_RESULTS)/6_final.spef)
CHECK_TIMED_DB     ?= $(if $(wildcard $(CHECK_SPEF_DIR)/SS.spef),$(CHECK_SPEF_DIR)/../layout/final.odb,$(CHECK_RESULTS)/6_final.odb)

ifeq ($(CHECK_STAGE),place)
CHECK_LAYOUT  = DDRC_PLACED=$(CHECK_PLACED) DDRC_COPY_PLACED=$(CHECK_COPY_PLACED)
CHECK_LEVELS  = DDRC_TOP_PLACED=$(CHECK_PLACED) DDRC_COPY_PLACED=$(CHECK_COPY_PLACED)
CHECK_NETLIST = DDRC_DB=$(CHECK_PLACED) DDRC_COPY_DB=$(CHECK_COPY_PLACED)
CHECK_FLAT    = DDRC_TOP_DB=$(CHECK_PLACED) DDRC_COPY_DB=$(CHECK_COPY_PLACED) DDRC_TREE=0
CHECK_GRAY    = DDRC_DB=$(CHECK_PLACED) DDRC_SPEF_DIR=
else
CHECK_LAYOUT  = DDRC_ROUTED=$(CHECK_RESULTS)/6_final.odb DDRC_COPY_ROUTED=$(CHECK_COPY_RESULTS)/6_final.odb
CHECK_LEVELS  = DDRC_TOP_ROUTED=$(CHECK_RESULTS)/6_final.odb DDRC_COPY_ROUTED=$(CHECK_COPY_RESULTS)/6_final.v
CHECK_NETLIST = DDRC_NETLIST=$(CHECK_RESULTS)/6_final.v DDRC_COPY_NETLIST=$(CHECK_COPY_RESULTS)/6_final.v
CHECK_FLAT    = DDRC_TOP_NETLIST=$(CHECK_TOP_NETLIST) DDRC_TOP_SPEF_DIR=$(CHECK_SPEF_DIR) DDRC_TOP_SPEF=$(CHECK_TOP_SPEF) \
                DDRC_COPY_NETLIST=$(CHECK_COPY_NETLIST) DDRC_COPY_SPEF_DIR=$(CHECK_COPY_SPEF_DIR) DDRC_COPY_SPEF=$(CHECK_COPY_SPEF) \
                DDRC_TREE=1
CHECK_GRAY    = DDRC_DB=$(CHECK_TIMED_DB) DDRC_SPEF_DIR=$(CHECK_SPEF_DIR)
endif

.PHONY: checks checks-ci check-utilization check-copies check-flat-timing check-clocks \
        check-clocks-tree check-gray check-scan check-reset

checks: check-utilization check-copies check-flat-timing check-clocks check-gray check-scan check-reset

checks-ci:
	$(MAKE) --no-print-directory CHECK_STAGE=place check-utilization check-copies check-scan

# Starting utilization of the whole block over the top's core, and the SLVT
# share over the cells of both levels.
check-utilization:
	DDRC_FLOORPLAN=$(CHECK_RESULTS)/2_floorplan.odb DDRC_COPY_FLOORPLAN=$(CHECK_COPY_RESULTS)/2_floorplan.odb \
	$(CHECK_LAYOUT) DDRC_REPORT=$(CHECK_REPORTS)/utilization.txt \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# Both copies are instances of the one abstract in the copy's views, and the
# copy's register count holds from synthesis on.
check-copies:
	DDRC_COPY_VIEWS=$(CHECK_COPY_VIEWS) DDRC_TOP_SYNTH_NETLIST=$(CHECK_RESULTS)/1_2_yosys.v \
	DDRC_COPY_SYNTH_NETLIST=$(CHECK_COPY_RESULTS)/1_2_yosys.v $(CHECK_LEVELS) \
	DDRC_REPORT=$(CHECK_REPORTS)/copy_count.txt \
	  $(CHECK_OPENROAD) scripts/copy_count.tcl

# Setup and hold of the whole block, both modes at SS and FF, with each copy
# linked to its netlist and its own extraction.
check-flat-timing:
	$(CHECK_FLAT) DDRC_FLAT_WORK=$(CHECK_WORK)/flat DDRC_REPORT=$(CHECK_REPORTS)/flat_timing.txt \
	  tclsh scripts/flat_timing.tcl

# Insertion delay and skew of every clock at SS and FF, from the flat
# sessions above. CHECK_CLOCKS narrows the report to the clocks it names.
CHECK_CLOCKS ?=
check-clocks:
	$(CHECK_FLAT) DDRC_FLAT_WORK=$(CHECK_WORK)/flat DDRC_CLOCKS="$(CHECK_CLOCKS)" \
	DDRC_REPORT=$(CHECK_REPORTS)/clock_report.txt \
	  tclsh scripts/clock_report.tcl

# The same report right after the top's tree, on its database with
# placement wires and the routed copy with its extraction. The flow stops
# here when the flat insertion or skew is over the limit.
CHECK_TREE_DB ?= $(CHECK_RESULTS)/4_cts.odb
check-clocks-tree:
	DDRC_TOP_DB=$(CHECK_TREE_DB) DDRC_COPY_NETLIST=$(CHECK_COPY_NETLIST) DDRC_COPY_SPEF_DIR=$(CHECK_COPY_SPEF_DIR) \
	DDRC_COPY_SPEF=$(CHECK_COPY_SPEF) DDRC_TREE=1 DDRC_CLOCK_STAGE=tree DDRC_FLAT_WORK=$(CHECK_WORK)/flat_tree DDRC_CLOCKS="$(CHECK_CLOCKS)" \
	DDRC_REPORT=$(CHECK_REPORTS)/clock_tree.txt \
	  tclsh scripts/clock_report.tcl

# The Gray pointer report of the hand-off. The lanes and their
# synchronizers are all in the top, which reads the copy's Liberty.
check-gray:
	$(CHECK_GRAY) DDRC_COPY_VIEWS=$(CHECK_COPY_VIEWS) \
	DDRC_REPORT=$(CHECK_REPORTS)/gray_report.txt \
	  tclsh scripts/gray_report.tcl

# Shift through all 21 scan chains of both levels' netlists.
check-scan:
	$(CHECK_NETLIST) DDRC_SCAN_WORK=$(CHECK_WORK)/scan_sim \
	DDRC_REPORT=$(CHECK_REPORTS)/scan_sim.txt \
	  scripts/scan_sim.sh

# No control output unknown after reset, on both levels' netlists.
check-reset:
	$(CHECK_NETLIST) DDRC_RESET_WORK=$(CHECK_WORK)/reset_sim \
	DDRC_REPORT=$(CHECK_REPORTS)/reset_sim.txt \
	  scripts/reset_sim.sh
