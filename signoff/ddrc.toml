include = "signoff/ddrc.limits.toml"
design = "design.json"
# about 190,000 placed instances: every tool gets four times its usual time
patience = 4

[vars]
stage = "6_final"
# The copy's views: the routed copy's, or its placed abstract in CI.
copy_views = "build/copy/views"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddrc_shift.sdc"]

# HARDENED COPY
# Both copies are instances of the one ddrc_copy abstract. Its RTL stays in
# design.json and the bench tests it where it stands.
[[macro]]
name = "ddrc_copy"
lef = "$copy_views/ddrc_copy.lef"
gds = "$copy_views/ddrc_copy.gds"
lib = { slow = "$copy_views/ddrc_copy_ss.lib", typical = "$copy_views/ddrc_copy_tt.lib", fast = "$copy_views/ddrc_copy_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# PORT BUDGETS THAT THE SPECIFICATION GIVES BEYOND THE LOCKED ENTRIES
[[timing.port]]
name = ["dfi_init_complete", "dfi_ctrlupd_ack", "dfi_phyupd_req", "dfi_phyupd_type*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["dfi_rddata_l*", "dfi_rddata_ecc*", "dfi_rddata_valid_*"]
modes = ["shift"]
input_ns = [0.08, 0.47]

[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["rst_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos"]
reason = "AXI attributes that the interface specification accepts and ignores (no exclusive access support)"

[[allow]]
what = "unread_input"
names = ["dfi_ctrlupd_ack", "dfi_phyupd_type"]
reason = "the controller never requests a controller update, and every PHY update type is answered the same way"

[[allow]]
what = "constant_output"
names = ["dfi_ctrlupd_req", "dfi_dram_clk_disable"]
reason = "held low by the interface specification: no controller update, the DRAM clock is never stopped"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by the flow's own scan scripts; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.wr_gray_q*"]
reason = "Gray-coded RX write pointer from each lane clock into clk_core, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.error_q_reg", "u_lane_*.reset_ack_q_reg", "u_lane_*.in_reset_q_reg"]
reason = "lane fault, reset acknowledge and lane-in-reset levels, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "static"
from = ["u_deskew.rd_slot*_reg"]
reason = "RX slot of each RD, read by every lane memory's write address: written from the RD's own command word, at least two core cycles before the first word of that RD can reach a lane, and held until its burst has landed on every lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.ptr_reset_req_reg", "u_deskew.ptr_reset_target*"]
reason = "pointer reset handshake: the target is set before the request rises and held until every lane acknowledges"

[[crossing]]
scheme = "static"
from = ["u_copy_a.cmd[56]", "u_copy_a.cmd[58]", "u_copy_a.cmd[60]", "u_copy_a.cmd[70]", "u_copy_a.cmd[71]", "u_copy_a.cmd[72]", "u_copy_a.cmd[74]", "u_copy_a.cmd[81]", "u_copy_a.cmd[83]", "u_copy_a.cmd[84]", "u_copy_a.cmd[85]", "u_copy_a.cmd[86]", "u_copy_a.cmd[98]", "u_copy_a.cmd[99]", "u_copy_a.cmd[100]", "u_copy_a.cmd[113]", "u_copy_a.cmd[114]", "u_copy_a.resp[10]", "u_copy_a.resp[22]", "u_copy_b.cmd[56]", "u_copy_b.cmd[58]", "u_copy_b.cmd[60]", "u_copy_b.cmd[70]", "u_copy_b.cmd[71]", "u_copy_b.cmd[72]", "u_copy_b.cmd[74]", "u_copy_b.cmd[81]", "u_copy_b.cmd[83]", "u_copy_b.cmd[84]", "u_copy_b.cmd[85]", "u_copy_b.cmd[86]", "u_copy_b.cmd[98]", "u_copy_b.cmd[99]", "u_copy_b.cmd[100]", "u_copy_b.cmd[113]", "u_copy_b.cmd[114]", "u_copy_b.resp[10]", "u_copy_b.resp[22]"]
reason = "outputs that each copy ties to a constant (TIEHI or TIELO inside ddrc_copy, listed as constant_output in the copy's configuration): chip selects of phases 1 and 3 (high), CA bits fixed on their phase for every command the unit issues, and bit 0 of BRESP and RRESP. The copy's timing view has no arc from them, so they read as asynchronous"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_l0_n", "rst_l1_n", "rst_ecc_n", "rst_l2_n", "rst_l3_n"]
reason = "each domain's reset port enters its own reset synchronizer"

# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "ddrc_fault_log"
text = ["else if (due_new)", "if (due_new) begin"]
reason = "log entries are written with fresh check bits, and injection points 13 to 15 flip one bit each, so no input gives an entry an uncorrectable error"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each fault runs in a copy of the project, which takes a large built file
# only when a fault's needs name it: every file that the check reads is
# named (on top12 six checks failed their clean run for want of the copy's
# netlists and databases, runs/top-route-2.rst).
# The share counts the cells of both levels, so the case swaps cells in both.
[[fault]]
name = "slvt_share"
needs = ["build/flow/results/2_floorplan.odb", "build/flow/results/6_final.odb", "build/copy/results/2_floorplan.odb", "build/copy/results/6_final.odb"]
build = "DDRC_FAULT_DB=build/flow/results/6_final.odb openroad -exit -no_init -no_splash tests/cases/utilization_slvt.tcl && DDRC_FAULT_DB=build/copy/results/6_final.odb openroad -exit -no_init -no_splash tests/cases/utilization_slvt.tcl"
command = "make check-utilization"
says = "FAIL SLVT share"

[[fault]]
name = "copies_merged"
needs = ["build/flow/results/1_2_yosys.v", "build/flow/results/6_final.odb", "build/copy/results/1_2_yosys.v", "build/copy/results/6_final.v", "build/copy/views/ddrc_copy.lef", "build/copy/views/ddrc_copy_ss.lib", "build/copy/views/ddrc_copy_ff.lib", "build/copy/views/ddrc_copy.v"]
build = "cp tests/cases/copy_merged.v build/flow/results/1_2_yosys.v"
command = "make check-copies"
says = "FAIL after synthesis"

# The fault runs' copies of the checkout hold none of sign-off's folders, so
# the flat checks there read the flows' own extractions.

# The slowed lane root is planted in the top's tree database, which the
# tree-stage report reads with the routed copy.
[[fault]]
name = "slow_lane_clock"
needs = ["build/flow/results/4_cts.odb", "build/copy/results/6_final.v", "build/copy/results/6_final.spef", "build/copy/views/ddrc_copy.lef", "build/copy/views/ddrc_copy_ss.lib", "build/copy/views/ddrc_copy_ff.lib", "build/copy/views/ddrc_copy.v"]
build = "DDRC_FAULT_DB=build/flow/results/4_cts.odb openroad -exit -no_init -no_splash tests/cases/clock_slow_root.tcl"
command = "make check-clocks-tree CHECK_CLOCKS=rclk_l1"
says = "CLOCKS FAIL"

[[fault]]
name = "slow_gray_bit"
needs = ["build/flow/results/6_final.odb", "build/signoff/full/parasitics/SS.spef", "build/signoff/full/parasitics/FF.spef", "build/signoff/full/layout/final.v", "build/signoff/full/layout/final.odb", "build/copy/views/ddrc_copy.lef", "build/copy/views/ddrc_copy_ss.lib", "build/copy/views/ddrc_copy_ff.lib", "build/copy/views/ddrc_copy.v"]
build = "DDRC_FAULT_DB=build/flow/results/6_final.odb DDRC_FAULT_SPEF_DIR=build/signoff/full/parasitics openroad -exit -no_init -no_splash tests/cases/gray_slow_bit.tcl"
command = "make check-gray"
says = "GRAY FAIL"

[[fault]]
name = "scan_gate_shut"
needs = ["build/flow/results/6_final.v", "build/copy/results/6_final.v"]
build = "python3 tests/cases/scan_gate_shut.py build/flow/results/6_final.v"
command = "make check-scan"
says = "SCAN FAIL"

[[fault]]
name = "flat_heavy_edge"
needs = ["build/flow/results/6_final.v", "build/flow/results/6_final.spef", "build/copy/results/6_final.v", "build/copy/results/6_final.spef", "build/copy/views/ddrc_copy.lef", "build/copy/views/ddrc_copy_ss.lib", "build/copy/views/ddrc_copy_ff.lib", "build/copy/views/ddrc_copy.v"]
build = "python3 tests/cases/flat_heavy_edge.py build/flow/results/6_final.spef"
command = "make check-flat-timing"
says = "FLAT TIMING FAIL"

[[fault]]
name = "reset_open_flop"
needs = ["build/flow/results/6_final.v", "build/copy/results/6_final.v"]
build = "python3 tests/cases/reset_open_flop.py build/flow/results/6_final.v"
command = "make check-reset"
says = "RESET X CHECK FAIL"

# The first output of the checked vector, which a too-narrow vector drops.
[[fault]]
name = "reset_open_awready"
needs = ["build/flow/results/6_final.v", "build/copy/results/6_final.v"]
build = "python3 tests/cases/reset_open_flop.py build/flow/results/6_final.v axi_awready"
command = "make check-reset"
says = "RESET X CHECK FAIL"
