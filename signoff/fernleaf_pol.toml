include = "signoff/fernleaf_pol.limits.toml"
design = "designs/fernleaf_pol.json"
patience = 3

[files]
synth = "build/fernleaf_pol/1_synth.v"
def = "build/fernleaf_pol/final.def"
gds = "build/fernleaf_pol/final.gds"

# The memory's Liberty carries placeholder energy on every clock edge, so sign-off reads a run-time copy
# without its power tables, and the specification's 2.0 mW is each memory's whole power.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fp_policer"
lef = "build/fernleaf_pol/blocks/fp_policer.lef"
gds = "build/fp_policer/final.gds"
lib = { slow = "build/fp_policer/final_ss.lib", typical = "build/fp_policer/final_tt.lib", fast = "build/fp_policer/final_ff.lib" }

[[macro]]
name = "fp_packer"
lef = "build/fernleaf_pol/blocks/fp_packer.lef"
gds = "build/fp_packer/final.gds"
lib = { slow = "build/fp_packer/final_ss.lib", typical = "build/fp_packer/final_tt.lib", fast = "build/fp_packer/final_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fernleaf_pol_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernleaf_pol_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The specification gives functional ports no budget in scan shift, and scan ports none in functional
# operation, yet every port must stay constrained in every mode. These entries keep the functional budgets
# in shift and give the scan pins 100 ps outside the block in functional operation.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ext*"
modes = ["shift"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# byte lanes are not used, and a transfer is taken on its select so that one waiting through presetn is still served
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "word addressing ignores the byte lanes, and the bridge takes a transfer on apb_psel alone"

# clock-domain crossings, all in the APB bridge and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_master.ack_q", "u_master.ready_q"]
reason = "request, acknowledge and readiness of the four-phase handshake, each through fp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.stage1"]
reason = "an outside reset, synchronized in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_preset_sync.stage1"]
reason = "an outside reset, synchronized in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_q", "u_bridge.wdata_q", "u_bridge.write_q"]
reason = "held from the request until the acknowledge, and captured in clk after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_master.result_rdata_q", "u_master.result_err_q"]
reason = "held while the acknowledge is high, and captured in pclk after the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["u_pack.cfg_rdata"]
reason = "the packer ties its read-data bits above 7 to 0, so its timing view gives them no clock"
