include = "signoff/sculptor.limits.toml"
design = "designs/sculptor.json"
patience = 4

[files]
synth = "build/top/synth/1_2_yosys.v"
odb = "build/top/final/6_final.odb"
gds = "build/top/final/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sculptor_lane"
lef = "build/lane/views/sculptor_lane.lef"
gds = "build/lane/final/6_final.gds"
lib = { slow = "build/lane/views/sculptor_lane_SS.lib", typical = "build/lane/views/sculptor_lane_TT.lib", fast = "build/lane/views/sculptor_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sculptor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculptor.shift.sdc"]
