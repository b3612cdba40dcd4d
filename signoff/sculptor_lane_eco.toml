include = "signoff/sculptor_lane.limits.toml"
name = "sculptor_lane_eco"
design = "designs/sculptor_lane.json"

# The late revision changes only the top's port budgets and sideband pins. The lane's own budgets are
# shares of the period, which the revision keeps, so the lane master is left as it is and its revision
# is the base lane's database. It is signed off again here, in the revision set. signoff will not
# compare a layout with itself, so [frozen] holds the database to the base's DEF, which the flow wrote
# with it (make lane-rev counts the changes too).
[vars]
synthesis = "build/lane/results"
lane = "build/lane/results"
base = "build/lane/results"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/sculptor_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculptor_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The lane's own boundary rule: the top takes 55% of the period ahead of an input and 60% after an output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location in the layout"

# The lane places every beat by its own count. The distributor's row and column tags are read only by
# the bench's assertion that the two agree, so synthesis leaves them unread.
[[allow]]
what = "unread_input"
names = ["in_row*", "in_col*"]
reason = "beat tags from the distributor, checked against the lane's own beat count by an assertion only"

# The lane takes its reset from the top through a register, so no reset bypass in the lane reads test_mode.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan port kept for the lane's port set; the top's reset synchronizers do the test-mode bypass"
