export DESIGN_NAME     = ddrc_copy
export DESIGN_NICKNAME = ddrc_copy
export PLATFORM        = asap7

export DDRC_COPY_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export DDRC_FLOW      := $(patsubst %/,%,$(dir $(DDRC_COPY_FLOW)))
export DDRC_ROOT      := $(patsubst %/,%,$(dir $(DDRC_FLOW)))

# SOURCES
export DDRC_DESIGN_JSON ?= $(DDRC_ROOT)/designs/ddrc_copy.json
# The JSON's paths count from the project root, not from designs/.
export VERILOG_FILES := $(addprefix $(DDRC_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DDRC_DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES    = ddrc_clock_gate

export SDC_FILE      = $(DDRC_COPY_FLOW)/flow.sdc
export DDRC_FUNC_SDC = $(DDRC_ROOT)/constraints/ddrc_copy_func.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# The copy is synthesized flat. Its three units keep their instance names
# in the flop names (u_cmd/..., u_datapath/..., u_frontend/...).
export SYNTH_SCRIPT          = $(DDRC_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL    = 0
export SYNTH_KEEP_MODULES    =
export SYNTH_DONT_USE        = *_ASAP7_75t_L *_ASAP7_75t_SL
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA              = 1
export CLOCK_GATE_MIN_FLOPS  = 4

# REPORTS
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# The height is fixed by the top's stack of south band, two copies and
# channel. The width follows from the synthesized area at the utilization.
export DDRC_COPY_HEIGHT      = 58.32
export DDRC_COPY_UTILIZATION = 60
export PRE_FLOORPLAN_TCL = $(DDRC_COPY_FLOW)/floorplan.tcl
export FOOTPRINT_TCL     = $(DDRC_COPY_FLOW)/pins.tcl
export TAPCELL_TCL       = $(DDRC_FLOW)/tapcell.tcl
export PDN_TCL           = $(DDRC_COPY_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export DDRC_COPY_M5_WIDTH = 0.12
export DDRC_COPY_M5_PITCH = 2.7
export DDRC_COPY_M6_WIDTH = 0.288
export DDRC_COPY_M6_PITCH = 5.4

# PLACEMENT
# At 0.70 the placer left the south corners near 12% and packed the rest
# to 73%, which the tree and hold repair raised to 96% under the AXI write
# data pins, and global routing kept overflow at the centre after 30
# rounds. At 0.62 the cells spread to 46 to 68% of each 25 um tile.
export PLACE_DENSITY          = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DDRC_FLOW)/scan_stitch.tcl
export SCAN_CHAINS_CORE       = 5
export DDRC_SCAN_CLOCK        = clk
export DDRC_SCAN_LANES        =

# CLOCK TREE
export PRE_CTS_TCL             = $(DDRC_FLOW)/cts_pre.tcl
export POST_CTS_TCL            = $(DDRC_COPY_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# CTS_ARGS replaces the flow's flags, which it repeats. The tree builder's
# dummy loads (579 cells with no output on the RTL of 96c6328, runs/copy-1.rst)
# are left out: they take area and routing at 70% after the tree.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
export DDRC_ICG_MAX_SINKS      = 24
# ICGx2 in SLVT in place of synthesis' ICGx1 in RVT took the tree from 278
# to 257 ps mean and 302 to 276 ps latest at SS (runs/copy-5.rst).
export DDRC_ICG_MASTER         = ICGx2_ASAP7_75t_SL
export HOLD_SLACK_MARGIN       = 15
export TNS_END_PERCENT         = 20
export SETUP_SLACK_MARGIN      = 0

# ROUTING
# M7 and above belong to the top, which crosses the copies on M7.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export FASTROUTE_TCL         = $(DDRC_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(DDRC_COPY_FLOW)/global_route.tcl
# On the frozen RTL the read data crosses the copy from its correctors at the
# west to the response pins at the east, and the write data the other way.
# With 0.45 on M2 and 0.1 on M4 to M6 the global route kept 240 to 280
# overflowed tiles in one column; with 0.40 and 0.05 it fell to 14 in 25
# rounds and then rose again in the rounds without the clock's spacing rule
# (runs/copy-5.rst). The route is kept after the first 30 rounds with what
# overflow is left, for detailed routing to clear.
export DDRC_COPY_ADJUST_M2     ?= 0.40
export DDRC_COPY_ADJUST_M4_M6  ?= 0.05
# Signal M6 stays this far from the west edge, where the top's nets turn on
# M6 over the copy (flow/copy/global_route.tcl, flow/detail_route.tcl).
export DDRC_COPY_M6_KEEPOUT    ?= 1.28
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The global route's stage repairs slew, setup and hold on its own
# parasitics (flow/copy/global_route.tcl), with long wires buffered.
export SKIP_INCREMENTAL_REPAIR = 0
# Repeaters at most 40 um apart (copy-15) gained 23 ps on the worst output
# at the global route for 5,000 more buffers and a worse TNS, so 100 stays
# (runs/copy-13.rst). Sign-off's extraction read 209 pins over the 320 ps
# slew limit on copy-14 (worst 388 ps) that the flow's estimates had passed,
# hence the slew margin.
export DDRC_COPY_MAX_WIRE_LENGTH ?= 100
export SLEW_MARGIN ?= 25
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The kit has no antenna rules in sign-off and no diode cell. After its
# antenna step (no violation found) the stock stage's last parasitic
# estimate stopped with EST-0005 and wrote no database, on the top (top10)
# and on the copy with its repair (copy-12).
export SKIP_ANTENNA_REPAIR = 1
export PRE_FINAL_REPORT_TCL  = $(DDRC_FLOW)/final_report.tcl
