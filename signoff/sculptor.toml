include = "signoff/sculptor.limits.toml"
design = "designs/sculptor.json"
patience = 4

[files]
synth = "build/top/results/1_2_yosys.v"
odb = "build/top/results/6_final.odb"
gds = "build/top/results/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sculptor_lane"
lef = "build/lane/views/sculptor_lane.lef"
gds = "build/lane/results/6_final.gds"
lib = { slow = "build/lane/views/sculptor_lane_SS.lib", typical = "build/lane/views/sculptor_lane_TT.lib", fast = "build/lane/views/sculptor_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sculptor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculptor.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location in the layout"
