include = "signoff/ddrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddrc_shift.sdc"]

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

# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "ddrc_regs"
text = ["else if (fix_write[k])"]
reason = "every register write stores fresh check bits, so a correction needs an upset in the configuration flops, which no port can cause"

[[coverage.exclude]]
module = "ddrc_fault_log"
text = ["else if (due_new)", "if (due_new) begin"]
reason = "log entries are written with fresh check bits and no injection point reaches the log, so no input gives an entry an uncorrectable error"
