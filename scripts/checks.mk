# PROJECT CHECKS
# Each check writes build/reports/NAME.txt and fails when its target is
# missed or when it cannot run. The routed database is the default. CI runs
# the cheap ones on the globally placed database with CHECK_STAGE=place.
CHECK_STAGE    ?= final
CHECK_RESULTS  ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),build/flow/results)
CHECK_PLACED   ?= $(CHECK_RESULTS)/3_3_place_gp.odb
CHECK_SPEF_DIR ?= build/signoff/full/parasitics
# The sign-off extraction names the database that sign-off exported beside
# it, whose tree buffer names lose their escaped slashes. The clock and Gray
# reports read that database whenever they read the extraction.
CHECK_TIMED_DB = $(if $(wildcard $(CHECK_SPEF_DIR)/SS.spef),$(CHECK_SPEF_DIR)/../layout/final.odb,$(CHECK_RESULTS)/6_final.odb)
CHECK_REPORTS  ?= build/reports
CHECK_WORK     ?= build/checks
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

ifeq ($(CHECK_STAGE),place)
CHECK_LAYOUT  = DDRC_PLACED=$(CHECK_PLACED)
CHECK_NETLIST = DDRC_DB=$(CHECK_PLACED)
else
CHECK_LAYOUT  = DDRC_ROUTED=$(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST = DDRC_NETLIST=$(CHECK_RESULTS)/6_final.v
endif

.PHONY: checks checks-ci check-utilization check-copies check-clocks check-gray check-scan

checks: check-utilization check-copies check-clocks check-gray check-scan

checks-ci:
	$(MAKE) --no-print-directory CHECK_STAGE=place check-utilization check-copies check-scan

# Starting utilization, and the SLVT share of every database read.
check-utilization:
	DDRC_FLOORPLAN=$(CHECK_RESULTS)/2_floorplan.odb $(CHECK_LAYOUT) \
	DDRC_REPORT=$(CHECK_REPORTS)/utilization.txt \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# Register counts of the two lockstep copies.
check-copies:
	DDRC_SYNTH_NETLIST=$(CHECK_RESULTS)/1_2_yosys.v $(CHECK_LAYOUT) \
	DDRC_REPORT=$(CHECK_REPORTS)/copy_count.txt \
	  $(CHECK_OPENROAD) scripts/copy_count.tcl

# Insertion delay and skew of every clock at SS and FF, after the tree.
# CHECK_CLOCKS narrows the report to the clocks it names.
CHECK_CLOCKS ?=
check-clocks:
	DDRC_DB=$(CHECK_TIMED_DB) DDRC_SPEF_DIR=$(CHECK_SPEF_DIR) \
	DDRC_CLOCKS="$(CHECK_CLOCKS)" DDRC_REPORT=$(CHECK_REPORTS)/clock_report.txt \
	  tclsh scripts/clock_report.tcl

# The Gray pointer report of the hand-off.
check-gray:
	DDRC_DB=$(CHECK_TIMED_DB) DDRC_SPEF_DIR=$(CHECK_SPEF_DIR) \
	DDRC_REPORT=$(CHECK_REPORTS)/gray_report.txt \
	  tclsh scripts/gray_report.tcl

# Shift through all 21 scan chains of the netlist.
check-scan:
	$(CHECK_NETLIST) DDRC_SCAN_WORK=$(CHECK_WORK)/scan_sim \
	DDRC_REPORT=$(CHECK_REPORTS)/scan_sim.txt \
	  scripts/scan_sim.sh
