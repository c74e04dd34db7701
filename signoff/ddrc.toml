include = "signoff/ddrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ddrc/base/1_synth.v"
odb = "build/flow/results/asap7/ddrc/base/6_final.odb"
gds = "build/flow/results/asap7/ddrc/base/6_final.gds"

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
