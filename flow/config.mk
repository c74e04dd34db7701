export DESIGN_NAME     = ddrc
export DESIGN_NICKNAME = ddrc
export PLATFORM        = asap7

export DDRC_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export DDRC_ROOT := $(patsubst %/,%,$(dir $(DDRC_FLOW)))

# SOURCES
# The RTL list follows design.json. The project's own fakeregfile models are
# for simulation only: synthesis takes the macros from their Liberty views.
export DDRC_DESIGN_JSON ?= $(DDRC_ROOT)/design.json
export VERILOG_FILES := $(shell $(DDRC_FLOW)/rtl_files.py $(DDRC_DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES    = ddrc_clock_gate

export SDC_FILE      = $(DDRC_FLOW)/ddrc_flow.sdc
export DDRC_FUNC_SDC = $(DDRC_ROOT)/constraints/ddrc_func.sdc

# COPY ABSTRACT
# u_copy_a and u_copy_b are two instances of the hardened ddrc_copy, whose
# views the copy level writes. Synthesis takes the copy from its Liberty view
# and leaves both instances as black boxes.
export DDRC_COPY_VIEWS ?= $(DDRC_ROOT)/build/copy/views
export DDRC_COPY_FLOORPLAN_DB ?= $(DDRC_ROOT)/build/copy/results/2_floorplan.odb

# MACROS
# The top reads a run-time copy of the copy's abstract (flow/copy_lef.py).
export DDRC_COPY_TOP_LEF ?= $(OBJECTS_DIR)/ddrc_copy_top.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(DDRC_COPY_TOP_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(DDRC_COPY_VIEWS)/ddrc_copy_ss.lib
export ADDITIONAL_GDS  = $(DDRC_COPY_VIEWS)/ddrc_copy.gds
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# RVT is the primary threshold and gives the flops. LVT and SLVT are left to
# the resizer and the clock tree, which keeps the SLVT share low.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SRAM_LIBS      = $(filter %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(ADDITIONAL_LIBS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(DDRC_COPY_VIEWS)/ddrc_copy_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(DDRC_COPY_VIEWS)/ddrc_copy_ff.lib

# SYNTHESIS
export SYNTH_SCRIPT          = $(DDRC_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL    = 1
export SYNTH_KEEP_MODULES    = ddrc_axi_port ddrc_fault ddrc_regs ddrc_dfi_out \
                               ddrc_deskew ddrc_wbuf ddrc_lane_rx
export SYNTH_DONT_USE        = *_ASAP7_75t_L *_ASAP7_75t_SL
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 1176
# The platform's area script maps for delay too. On this netlist it met the
# same slack after synthesis as the speed script in two thirds of the time.
export ABC_AREA              = 1
export CLOCK_GATE_MIN_FLOPS  = 4

# REPORTS
# The stock metrics take half a minute a stage and are not read.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export DDRC_UTILIZATION  = 52
export DDRC_CORE_HEIGHT  = 144.72
# The channel carries every east-west wire over the copies (read data in,
# write data out, the compares), so it takes the height that the band, at
# 37% on top-trial-1, does not need: 68 rows, which leave the band 36.
export DDRC_CHANNEL      = 18.36
export DDRC_PIN_BAND     = 5.4
export PRE_FLOORPLAN_TCL   = $(DDRC_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(DDRC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DDRC_FLOW)/macros.tcl
export TAPCELL_TCL         = $(DDRC_FLOW)/tapcell.tcl
export PDN_TCL             = $(DDRC_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(DDRC_FLOW)/pdn_post.tcl
export DDRC_COPY_M5_CLEAR  = 4.0
export DDRC_M7_PITCH       = 10.8
export DDRC_COPY_PDN_HALO  = 0.54
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08

# PLACEMENT
export PLACE_DENSITY          = 0.62
# The routability mode inflated cells until the placer gave up at 25%
# overflow, from an estimate of 76% overflowed tiles. Global routing of a
# converged placement of the same netlist had no overflow at 30% usage.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DDRC_FLOW)/scan_stitch.tcl
# The global placement can leave a cell well inside a copy's outline, up to
# 29 um from the nearest row, beyond the legalizer's stock 100 rows (27 um).
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 70}
export SCAN_CHAINS_CORE       = 6
export DDRC_SCAN_FIRST        = 10

# CLOCK TREE
export PRE_CTS_TCL             = $(DDRC_FLOW)/cts_pre.tcl
export POST_CTS_TCL            = $(DDRC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# SLVT clock buffers took the core tree's latest register from 541 to 493 ps
# at SS against LVT, with the gates split (runs/cts-2.rst).
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export DDRC_ICG_MAX_SINKS      = 24
# A gate whose registers spread wider than this (um) is split too, so that
# no leaf of the tree under it reaches across the block (flow/icg_split.tcl).
export DDRC_ICG_MAX_SPAN       = 40
# A split gate's registers are stitched again clone by clone along each
# chain (flow/icg_split.tcl): the hops between clones led hold after repair.
export DDRC_ICG_CHAIN_REGROUP  = 1
# The copies' clock branch: one driver on the channel's centre line and
# delay buffers ahead of it up to the copy's own insertion at SS, in ps, from
# the copy level's tree.
export DDRC_COPY_CLOCK_BUFFER     = BUFx16f_ASAP7_75t_SL
export DDRC_COPY_CLOCK_DELAY      = BUFx4_ASAP7_75t_SL
export DDRC_COPY_CLOCK_MAX_DELAYS = 12
# The copy's mean arrival at SS is 257 ps after the tree, 232 ps after its
# pin, on ICGx2 gates in SLVT (runs/copy-5.rst).
export DDRC_COPY_INSERTION        = 232
export DDRC_ICG_MASTER         = ICGx2_ASAP7_75t_SL
# clk_core trunk: placed buffers from the port to the copies' driver and to
# taps at the register and gate clusters of each region (lane slices, band,
# channel), with the tree builder only below the register taps. A gate tap
# drives its gates directly, and each gate its registers.
export DDRC_CLOCK_TRUNK          ?= 1
export DDRC_TRUNK_BUFFER         = BUFx16f_ASAP7_75t_SL
export DDRC_TRUNK_ICG_MASTER     = ICGx5_ASAP7_75t_SL
export DDRC_TRUNK_SPACING        = 90
export DDRC_TRUNK_TAP_REGISTERS  = 150
export DDRC_TRUNK_TAP_GATES      = 12
export DDRC_TRUNK_FANOUT         = 8
# Taps are trimmed after the tree in steps of one delay buffer (about 22 ps
# at SS ahead of a tap), up to the copies' registers but no later than the
# target, the mean at SS. The copies' registers end about 250 ps after their
# pins, so with the pins near 130 ps a mean of 325 keeps the top's registers
# within 80 ps of them and under 350 ps.
export DDRC_TRUNK_TARGET         = 325
export DDRC_TRUNK_DELAY          = BUFx4_ASAP7_75t_SL
# One buffer beside each register file's clock pins (flow/cts_post.tcl).
# Fed one level up, the macros were clocked with their registers and still
# asked for 2,304 hold fixes before repair, most of them at the macros' data
# inputs, whose 50 ps of hold exceed a register's clock-to-output at FF; the
# repair's 3,141 buffers then crowded copy B's west edge (runs/top-route-1.rst).
# Two levels up clocks the macros about one tree stage early.
export DDRC_MACRO_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_SL
export DDRC_MACRO_CLOCK_UP       = 2
export DDRC_TRUNK_STEP           = 22
export DDRC_TRUNK_ROUNDS         = 3
export HOLD_SLACK_MARGIN       = 15
# Setup repair after the tree stops at the worst fifth of the failing
# endpoints, which bounds its run time while the RTL still misses the clock.
export TNS_END_PERCENT         = 20
export SETUP_SLACK_MARGIN      = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(DDRC_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(DDRC_FLOW)/global_route.tcl
# After the tree the route kept 26 overflow on M4, M6 and M7 after 30 rounds
# (runs/top-grt-1.rst), which detailed routing is left to clear.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global routing (flow/global_route.tcl): top12 went without it
# and its long routed wires kept no repeater (runs/top-route-2.rst). With
# repeaters at most 80 um apart the first long-wire pass took about an hour
# on the top (1,000 nets a minute, top13b), where the resizer's own optimum
# is 151 um (RSZ-0065); copy-14's pass at 100 um took four minutes.
export SKIP_INCREMENTAL_REPAIR = 0
export DDRC_TOP_MAX_WIRE_LENGTH = 150
export DDRC_GRT_MAX_PASSES      = 200
export DDRC_GRT_MAX_DISPLACEMENT = 100 70
export DDRC_COPY_EDGE_M7        = 0

# ASAP7 has no antenna diode cell (GRT-0246), so a repair after detailed
# routing could only reroute, at the cost of a whole detailed route. The
# repair at global routing found no violation on top10, and after a route
# that ends with overflow it left the router no routes to estimate from: the
# stage stopped with EST-0005 after 56 minutes and wrote no database. Without
# it the same stage ended and wrote its database (runs/top-route-1.rst).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_ANTENNA_REPAIR = 1
export PRE_FINAL_REPORT_TCL  = $(DDRC_FLOW)/final_report.tcl
