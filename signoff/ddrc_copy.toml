include = "signoff/ddrc_copy.limits.toml"
design = "designs/ddrc_copy.json"

[vars]
stage = "6_final"

[files]
synth = "build/copy/results/1_2_yosys.v"
odb = "build/copy/results/$stage.odb"
gds = "build/copy/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddrc_copy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddrc_copy_shift.sdc"]

# PORT BUDGETS
# Derived from the flat block's routed timing at copy A's pins; see the
# plan's copy level section. Each group keeps most of the period inside the
# copy, and the top's budget is what is left.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rx_data"]
input_ns = [0.03, 0.48]

[[timing.port]]
name = ["rx_landed*"]
input_ns = [0.03, 0.30]

[[timing.port]]
name = ["wb_written*"]
input_ns = [0.03, 0.25]

[[timing.port]]
name = ["wb_sent*"]
input_ns = [0.03, 0.60]

[[timing.port]]
name = ["hold", "flush", "stopped", "phy_hold", "init_done"]
input_ns = [0.03, 0.25]

[[timing.port]]
name = ["refresh_sent*"]
input_ns = [0.03, 0.25]

[[timing.port]]
name = ["req_accept", "req_tag", "log_space", "replay_*", "scrub_valid", "scrub_addr"]
input_ns = [0.03, 0.50]

[[timing.port]]
name = ["resp_taken"]
input_ns = [0.03, 0.40]

[[timing.port]]
name = ["r_space", "b_space"]
input_ns = [0.03, 0.30]

[[timing.port]]
name = ["aw", "aw_valid", "ar", "ar_valid", "w", "w_valid"]
input_ns = [0.01, 0.30]

[[timing.port]]
name = ["cfg_word", "cfg_check"]
input_ns = [0.03, 0.40]

[[timing.port]]
name = ["cfg_error", "inject_done"]
output_ns = [0.0, 0.96]

[[timing.port]]
name = ["inject*"]
input_ns = [0.03, 0.40]
optional = true

[[timing.port]]
name = ["cmd", "req", "req_valid", "scrub_ready", "resp", "ce_event", "due_event", "err_addr"]
output_ns = [0.0, 0.96]

[[timing.port]]
name = ["wb"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["peer_*"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.90]
optional = true

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.03, 0.30]

[[timing.port]]
name = ["rst"]
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by the flow's own scan scripts; the RTL ties the copy's scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the copy has no reset synchronizer or clock mux to bypass in test; the port is declared so that the copy's ports match the top's instance"

[[allow]]
what = "unread_input"
names = ["inject[4]", "inject[13]", "inject[14]", "inject[15]", "inject[16]", "inject[17]", "inject[18]", "inject[19]", "inject[20]", "inject[21]", "inject[22]", "inject[23]", "inject[24]", "inject[25]", "inject[26]", "inject[27]", "inject[28]", "inject[29]", "inject[30]"]
reason = "the copy takes the whole 32-bit fault injection word of the register port and decodes only the arm bit 31, the point in bits 3:0 and the bit position in bits 12:5; bit 4 chooses the copy at the top, bits 13 to 15 choose the lane for the deskew, and bits 16 to 30 are read by no unit (the INJECT register of the interface specification)"

[[allow]]
what = "unread_input"
names = ["w[32]"]
reason = "WLAST of the captured W entry: the front end counts W beats from AWLEN, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["cmd[56]", "cmd[58]"]
reason = "chip selects of phases 1 and 3: the command unit issues commands on phase 0 (column) and phase 2 (row) only, so these stay high"

[[allow]]
what = "constant_output"
names = ["cmd[60]", "cmd[70]", "cmd[71]", "cmd[72]", "cmd[74]", "cmd[81]", "cmd[83]", "cmd[84]", "cmd[85]", "cmd[86]", "cmd[98]", "cmd[99]", "cmd[100]", "cmd[113]", "cmd[114]"]
reason = "CA bits that every DDR5 command the unit issues leaves fixed on that phase, so synthesis ties them"

[[allow]]
what = "constant_output"
names = ["resp[10]", "resp[22]"]
reason = "bit 0 of BRESP and RRESP: the copy answers OKAY or SLVERR only"

