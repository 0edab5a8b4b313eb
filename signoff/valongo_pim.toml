include = "signoff/valongo_pim.limits.toml"
design = "designs/valongo_pim.json"
patience = 4

[files]
synth = "build/valongo_pim/1_synth.v"
odb = "build/valongo_pim/final.odb"
gds = "build/valongo_pim/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/valongo_pim.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/valongo_pim_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "pim_lane"
lef = "build/pim_lane/views/pim_lane.lef"
gds = "build/pim_lane/final.gds"
lib = { slow = "build/pim_lane/views/pim_lane_slow.lib", typical = "build/pim_lane/views/pim_lane_typical.lib", fast = "build/pim_lane/views/pim_lane_fast.lib" }
report = "build/signoff/pim_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "rst_n"]
modes = ["func"]
reason = "each reset reaches the other domain's end of the register crossing through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb_slave.request", "u_regs.u_status.acknowledge", "u_regs.u_ahb_slave.u_core_reset_sync.*", "u_regs.u_status.u_fabric_reset_sync.*"]
reason = "four-phase request and acknowledge levels and the reset echoes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.request_index*", "u_regs.u_ahb_slave.request_write", "u_regs.u_ahb_slave.request_data*", "u_regs.u_status.snapshot*"]
reason = "held stable while the synchronized request or acknowledge that qualifies them is high"
