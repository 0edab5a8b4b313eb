include = "signoff/pim_lane.limits.toml"
design = "designs/pim_lane.json"
patience = 3

[files]
synth = "build/pim_lane/1_synth.v"
odb = "build/pim_lane/final.odb"
gds = "build/pim_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pim_lane.sdc", "flow/constraints/pim_lane_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pim_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into one chain after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["op_group[3]"]
reason = "the command bus carries a 4-bit group index for every COLUMNS setting; with six columns there are six groups and bit 3 is always 0"

# PORT BUDGETS
# Rebudgeted once from flat timing (specification, section Ports), in pim_lane_budgets.sdc. The bus inputs
# change no earlier than 25 ps after the mean clock arrival, the column station register's clock-to-output at FF.
[[timing.port]]
name = ["bcast_valid", "bcast_kind"]
modes = ["func"]
input_ns = [0.025, 0.670]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bcast_data*"]
modes = ["func"]
input_ns = [0.025, 0.460]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["op_code*", "op_row*", "op_half", "op_group*"]
modes = ["func"]
input_ns = [0.025, 0.640]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["op_sample*"]
modes = ["func"]
input_ns = [0.025, 0.750]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["op_first", "op_part"]
modes = ["func"]
input_ns = [0.025, 0.780]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bcast_*", "op_*"]
modes = ["shift"]
input_ns = [0.025, 2.0]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
