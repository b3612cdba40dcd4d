include = ["signoff/sculptor.limits.toml", "signoff/sculptor.record.toml"]
name = "sculptor_eco"
design = "designs/sculptor.json"
patience = 4

# The late revision of the top, made by eco/sculptor_eco.tcl on the base's database of record (make
# top-rev). Each folder can be pointed elsewhere: signoff run ... -D record=DIR -D lane=DIR.
[vars]
synthesis = "build/top/results"
revision = "build/top_rev/results"
lane = "build/lane/results"
views = "build/lane/views"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$revision/6_final.odb"
gds = "$revision/6_final.gds"

# The RTL is frozen, so the revision is held to the base's netlist and layout. Timing repair may size,
# buffer, clone and swap pins, and the revised floorplan moves the sideband pins. Their new edge and the
# 4% cell budget are held by the project's own counter (make check-eco-changes).
[frozen]
start = "$record/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["sb_*"]
reason = "the revised floorplan moves the sideband pins from the east end of the south edge to the east edge, beside the sideband registers"

# The lane master is the base's (signoff/sculptor_lane_eco.toml).
[[macro]]
name = "sculptor_lane"
lef = "$views/sculptor_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$views/sculptor_lane_SS.lib", typical = "$views/sculptor_lane_TT.lib", fast = "$views/sculptor_lane_FF.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/sculptor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sculptor.shift.sdc"]

# revised port budgets
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "feed_*"
modes = ["func"]
output_ns = [0.0, 0.455]
# The control register holds two bits and the status register clears its two flags by writing ones, so
# writes read only apb_pwdata[1:0].
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "upper write-data bits of the APB port; the control and status registers hold two bits each"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_core_control.cfg_ack", "u_core_control.cfg_wanted"]
reason = "the configuration handshake's request, acknowledge and configuration-wanted levels each enter the other domain through a two-stage sculptor_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.stat_req", "u_apb_regs.stat_ack"]
reason = "the status handshake's request and acknowledge levels each enter the other domain through a two-stage sculptor_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_data"]
to = ["u_core_control.cfg_enable", "u_core_control.cfg_count_enable"]
reason = "the control bits are loaded with the rising request and held until the acknowledge returns, and the core takes them only in the first cycle of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.stat_data"]
to = ["u_apb_regs.status_special", "u_apb_regs.status_format", "u_apb_regs.tiles_in", "u_apb_regs.tiles_out"]
reason = "the status word is loaded with the rising request and held until the acknowledge returns, and the pclk side takes it only in the first cycle of its synchronized request"

# Stage 2 also feeds the port reset, so each chain is listed as two stages with stage 3 as its load.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
modes = ["func"]
stages = 2
reason = "rst_n is sampled as data by sculptor_reset_sync on clk, which asserts the port resets from its second stage and the logic reset from its third, so both edges of the pin reach the core synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q"]
modes = ["func"]
stages = 2
reason = "presetn is sampled as data by sculptor_reset_sync on pclk, which asserts the APB response reset from its second stage and the register file reset from its third, so both edges of the pin reach the pclk domain synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high both reset synchronizers pass their pins straight to the port and logic resets, so the tester controls reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan-data pins of scan flops, which sample them only while scan_en is high"
