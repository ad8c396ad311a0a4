include = "signoff/rro_lane.limits.toml"
design = "designs/rro_lane.json"

[files]
synth = "build/rro_lane/synth/rro_lane.v"
def = "build/rro_lane/final/rro_lane.def"
gds = "build/rro_lane/final/rro_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rro_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rro_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# lane pin budgets, derived from the top in the lane constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["rel_status[2]", "rel_status[3]"]
reason = "a release is in order, moved or timed out (codes 0 to 2), so the top bits of the four-bit status code are always zero on this port"

[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "bits 15:12 of the configuration word fall between the window size and the starting SN of an agreement and below the starting PN of a key, and neither format uses them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take scan_en as their test enable, and the lane has no clock mux or reset bypass of its own, so only the top's clock and reset cells read test_mode; the pin stays so that the lane's scan interface matches the top's"

# power and area: the lane's share of the block's 438,000 placed cells is
# 8 x 41,000, with its clock gates, the queue of waiting writes, the release
# walk's far-group tables and unread-slot compare, the slots' laps and the
# key parks, and the top's 110,000
[[goal]]
figure = "power_mw"
max = 6.0

[[goal]]
figure = "placed_cells"
max = 41000
