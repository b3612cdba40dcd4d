include = "signoff/sculptor_lane.limits.toml"
design = "designs/sculptor_lane.json"

[files]
synth = "build/lane/synth/1_2_yosys.v"
odb = "build/lane/final/6_final.odb"
gds = "build/lane/final/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sculptor_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculptor_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
