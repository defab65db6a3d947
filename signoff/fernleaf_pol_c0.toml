# Stepping C0, written by scripts/stepping_config.py from signoff/fernleaf_pol_b0.toml: edit that file or the
# script, and run it again. C0 is B0 with spare clusters and one repair round of hold and slew cells.
include = "signoff/fernleaf_pol_c0.limits.toml"
design = "designs/fernleaf_pol.json"
patience = 3

[files]
synth = "build/fernleaf_pol/1_synth.v"
def = "build/c0/fernleaf_pol/final.def"
gds = "build/c0/fernleaf_pol/final.gds"

# Spares and the repair round's buffers are added; every B0 cell keeps its master and place, fill aside, which
# the final stage draws again around them. The buffers (c0_*) are changes that the logic freeze allows, so only
# the spares, with the flops that join the tree, are excepted.
[frozen]
start = "build/b0/fernleaf_pol/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "C0 adds spare clusters (spare_*), whose flops join leaf nets of the tree, to the routed B0 database"

# The memory's Liberty carries placeholder energy on every clock edge, so sign-off reads a run-time copy
# without its power tables, and the specification's 2.0 mW is each memory's whole power.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fp_policer"
lef = "build/c0/fernleaf_pol/blocks/fp_policer.lef"
gds = "build/c0/fp_policer/final.gds"
lib = { slow = "build/c0/fp_policer/final_ss.lib", typical = "build/c0/fp_policer/final_tt.lib", fast = "build/c0/fp_policer/final_ff.lib" }
report = "build/signoff/fp_policer_c0/report.json"

[[macro]]
name = "fp_packer"
lef = "build/c0/fernleaf_pol/blocks/fp_packer.lef"
gds = "build/c0/fp_packer/final.gds"
lib = { slow = "build/c0/fp_packer/final_ss.lib", typical = "build/c0/fp_packer/final_tt.lib", fast = "build/c0/fp_packer/final_ff.lib" }
report = "build/signoff/fp_packer_c0/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fernleaf_pol_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernleaf_pol_b0_shift.sdc"]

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

# bump feed points, as in the A0 configuration (the ECO leaves the grid as it is)
[power]
sources.VDD = [["M9", 17.080, 3.020], ["M9", 17.080, 4.020], ["M9", 17.080, 5.020], ["M9", 17.080, 6.020], ["M9", 17.080, 7.020], ["M9", 17.080, 8.020], ["M9", 17.080, 9.020], ["M9", 17.080, 10.020], ["M9", 17.080, 11.020], ["M9", 17.080, 12.020], ["M9", 17.080, 13.020], ["M9", 17.080, 14.020], ["M9", 17.080, 15.020], ["M9", 17.080, 16.020], ["M9", 17.080, 17.020], ["M9", 17.080, 18.020], ["M9", 17.080, 19.020], ["M9", 71.080, 3.020], ["M9", 71.080, 4.020], ["M9", 71.080, 5.020], ["M9", 71.080, 6.020], ["M9", 71.080, 7.020], ["M9", 71.080, 8.020], ["M9", 71.080, 9.020], ["M9", 71.080, 10.020], ["M9", 71.080, 11.020], ["M9", 71.080, 12.020], ["M9", 71.080, 13.020], ["M9", 71.080, 14.020], ["M9", 71.080, 15.020], ["M9", 71.080, 16.020], ["M9", 71.080, 17.020], ["M9", 71.080, 18.020], ["M9", 71.080, 19.020], ["M9", 60.280, 3.020], ["M9", 60.280, 4.020], ["M9", 60.280, 5.020], ["M9", 60.280, 6.020], ["M9", 60.280, 7.020], ["M9", 60.280, 8.020], ["M9", 60.280, 9.020], ["M9", 60.280, 10.020], ["M9", 60.280, 11.020], ["M9", 60.280, 12.020], ["M9", 60.280, 13.020], ["M9", 60.280, 14.020], ["M9", 60.280, 15.020], ["M9", 60.280, 16.020], ["M9", 60.280, 17.020], ["M9", 60.280, 18.020], ["M9", 60.280, 19.020], ["M9", 114.280, 3.020], ["M9", 114.280, 4.020], ["M9", 114.280, 5.020], ["M9", 114.280, 6.020], ["M9", 114.280, 7.020], ["M9", 114.280, 8.020], ["M9", 114.280, 9.020], ["M9", 114.280, 10.020], ["M9", 114.280, 11.020], ["M9", 114.280, 12.020], ["M9", 114.280, 13.020], ["M9", 114.280, 14.020], ["M9", 114.280, 15.020], ["M9", 114.280, 16.020], ["M9", 114.280, 17.020], ["M9", 114.280, 18.020], ["M9", 114.280, 19.020], ["M9", 168.280, 3.020], ["M9", 168.280, 4.020], ["M9", 168.280, 5.020], ["M9", 168.280, 6.020], ["M9", 168.280, 7.020], ["M9", 168.280, 8.020], ["M9", 168.280, 9.020], ["M9", 168.280, 10.020], ["M9", 168.280, 11.020], ["M9", 168.280, 12.020], ["M9", 168.280, 13.020], ["M9", 168.280, 14.020], ["M9", 168.280, 15.020], ["M9", 168.280, 16.020], ["M9", 168.280, 17.020], ["M9", 168.280, 18.020], ["M9", 168.280, 19.020], ["M9", 222.280, 3.020], ["M9", 222.280, 4.020], ["M9", 222.280, 5.020], ["M9", 222.280, 6.020], ["M9", 222.280, 7.020], ["M9", 222.280, 8.020], ["M9", 222.280, 9.020], ["M9", 222.280, 10.020], ["M9", 222.280, 11.020], ["M9", 222.280, 12.020], ["M9", 222.280, 13.020], ["M9", 222.280, 14.020], ["M9", 222.280, 15.020], ["M9", 222.280, 16.020], ["M9", 222.280, 17.020], ["M9", 222.280, 18.020], ["M9", 222.280, 19.020], ["M9", 211.480, 3.020], ["M9", 211.480, 4.020], ["M9", 211.480, 5.020], ["M9", 211.480, 6.020], ["M9", 211.480, 7.020], ["M9", 211.480, 8.020], ["M9", 211.480, 9.020], ["M9", 211.480, 10.020], ["M9", 211.480, 11.020], ["M9", 211.480, 12.020], ["M9", 211.480, 13.020], ["M9", 211.480, 14.020], ["M9", 211.480, 15.020], ["M9", 211.480, 16.020], ["M9", 211.480, 17.020], ["M9", 211.480, 18.020], ["M9", 211.480, 19.020], ["M9", 265.480, 3.020], ["M9", 265.480, 4.020], ["M9", 265.480, 5.020], ["M9", 265.480, 6.020], ["M9", 265.480, 7.020], ["M9", 265.480, 8.020], ["M9", 265.480, 9.020], ["M9", 265.480, 10.020], ["M9", 265.480, 11.020], ["M9", 265.480, 12.020], ["M9", 265.480, 13.020], ["M9", 265.480, 14.020], ["M9", 265.480, 15.020], ["M9", 265.480, 16.020], ["M9", 265.480, 17.020], ["M9", 265.480, 18.020], ["M9", 265.480, 19.020], ["M9", 319.480, 3.020], ["M9", 319.480, 4.020], ["M9", 319.480, 5.020], ["M9", 319.480, 6.020], ["M9", 319.480, 7.020], ["M9", 319.480, 8.020], ["M9", 319.480, 9.020], ["M9", 319.480, 10.020], ["M9", 319.480, 11.020], ["M9", 319.480, 12.020], ["M9", 319.480, 13.020], ["M9", 319.480, 14.020], ["M9", 319.480, 15.020], ["M9", 319.480, 16.020], ["M9", 319.480, 17.020], ["M9", 319.480, 18.020], ["M9", 319.480, 19.020], ["M9", 373.480, 3.020], ["M9", 373.480, 4.020], ["M9", 373.480, 5.020], ["M9", 373.480, 6.020], ["M9", 373.480, 7.020], ["M9", 373.480, 8.020], ["M9", 373.480, 9.020], ["M9", 373.480, 10.020], ["M9", 373.480, 11.020], ["M9", 373.480, 12.020], ["M9", 373.480, 13.020], ["M9", 373.480, 14.020], ["M9", 373.480, 15.020], ["M9", 373.480, 16.020], ["M9", 373.480, 17.020], ["M9", 373.480, 18.020], ["M9", 373.480, 19.020], ["M9", 362.680, 3.020], ["M9", 362.680, 4.020], ["M9", 362.680, 5.020], ["M9", 362.680, 6.020], ["M9", 362.680, 7.020], ["M9", 362.680, 8.020], ["M9", 362.680, 9.020], ["M9", 362.680, 10.020], ["M9", 362.680, 11.020], ["M9", 362.680, 12.020], ["M9", 362.680, 13.020], ["M9", 362.680, 14.020], ["M9", 362.680, 15.020], ["M9", 362.680, 16.020], ["M9", 362.680, 17.020], ["M9", 362.680, 18.020], ["M9", 362.680, 19.020], ["M9", 416.680, 3.020], ["M9", 416.680, 4.020], ["M9", 416.680, 5.020], ["M9", 416.680, 6.020], ["M9", 416.680, 7.020], ["M9", 416.680, 8.020], ["M9", 416.680, 9.020], ["M9", 416.680, 10.020], ["M9", 416.680, 11.020], ["M9", 416.680, 12.020], ["M9", 416.680, 13.020], ["M9", 416.680, 14.020], ["M9", 416.680, 15.020], ["M9", 416.680, 16.020], ["M9", 416.680, 17.020], ["M9", 416.680, 18.020], ["M9", 416.680, 19.020], ["M9", 470.680, 3.020], ["M9", 470.680, 4.020], ["M9", 470.680, 5.020], ["M9", 470.680, 6.020], ["M9", 470.680, 7.020], ["M9", 470.680, 8.020], ["M9", 470.680, 9.020], ["M9", 470.680, 10.020], ["M9", 470.680, 11.020], ["M9", 470.680, 12.020], ["M9", 470.680, 13.020], ["M9", 470.680, 14.020], ["M9", 470.680, 15.020], ["M9", 470.680, 16.020], ["M9", 470.680, 17.020], ["M9", 470.680, 18.020], ["M9", 470.680, 19.020], ["M9", 513.880, 3.020], ["M9", 513.880, 4.020], ["M9", 513.880, 5.020], ["M9", 513.880, 6.020], ["M9", 513.880, 7.020], ["M9", 513.880, 8.020], ["M9", 513.880, 9.020], ["M9", 513.880, 10.020], ["M9", 513.880, 11.020], ["M9", 513.880, 12.020], ["M9", 513.880, 13.020], ["M9", 513.880, 14.020], ["M9", 513.880, 15.020], ["M9", 513.880, 16.020], ["M9", 513.880, 17.020], ["M9", 513.880, 18.020], ["M9", 513.880, 19.020], ["M9", 567.880, 3.020], ["M9", 567.880, 4.020], ["M9", 567.880, 5.020], ["M9", 567.880, 6.020], ["M9", 567.880, 7.020], ["M9", 567.880, 8.020], ["M9", 567.880, 9.020], ["M9", 567.880, 10.020], ["M9", 567.880, 11.020], ["M9", 567.880, 12.020], ["M9", 567.880, 13.020], ["M9", 567.880, 14.020], ["M9", 567.880, 15.020], ["M9", 567.880, 16.020], ["M9", 567.880, 17.020], ["M9", 567.880, 18.020], ["M9", 567.880, 19.020], ["M9", 621.880, 3.020], ["M9", 621.880, 4.020], ["M9", 621.880, 5.020], ["M9", 621.880, 6.020], ["M9", 621.880, 7.020], ["M9", 621.880, 8.020], ["M9", 621.880, 9.020], ["M9", 621.880, 10.020], ["M9", 621.880, 11.020], ["M9", 621.880, 12.020], ["M9", 621.880, 13.020], ["M9", 621.880, 14.020], ["M9", 621.880, 15.020], ["M9", 621.880, 16.020], ["M9", 621.880, 17.020], ["M9", 621.880, 18.020], ["M9", 621.880, 19.020], ["M9", 611.080, 3.020], ["M9", 611.080, 4.020], ["M9", 611.080, 5.020], ["M9", 611.080, 6.020], ["M9", 611.080, 7.020], ["M9", 611.080, 8.020], ["M9", 611.080, 9.020], ["M9", 611.080, 10.020], ["M9", 611.080, 11.020], ["M9", 611.080, 12.020], ["M9", 611.080, 13.020], ["M9", 611.080, 14.020], ["M9", 611.080, 15.020], ["M9", 611.080, 16.020], ["M9", 611.080, 17.020], ["M9", 611.080, 18.020], ["M9", 611.080, 19.020], ["M9", 17.080, 53.020], ["M9", 17.080, 54.020], ["M9", 17.080, 55.020], ["M9", 17.080, 56.020], ["M9", 17.080, 57.020], ["M9", 17.080, 58.020], ["M9", 17.080, 59.020], ["M9", 17.080, 60.020], ["M9", 17.080, 61.020], ["M9", 17.080, 62.020], ["M9", 17.080, 63.020], ["M9", 17.080, 64.020], ["M9", 17.080, 65.020], ["M9", 17.080, 66.020], ["M9", 17.080, 67.020], ["M9", 17.080, 68.020], ["M9", 17.080, 69.020], ["M9", 71.080, 53.020], ["M9", 71.080, 54.020], ["M9", 71.080, 55.020], ["M9", 71.080, 56.020], ["M9", 71.080, 57.020], ["M9", 71.080, 58.020], ["M9", 71.080, 59.020], ["M9", 71.080, 60.020], ["M9", 71.080, 61.020], ["M9", 71.080, 62.020], ["M9", 71.080, 63.020], ["M9", 71.080, 64.020], ["M9", 71.080, 65.020], ["M9", 71.080, 66.020], ["M9", 71.080, 67.020], ["M9", 71.080, 68.020], ["M9", 71.080, 69.020], ["M9", 60.280, 53.020], ["M9", 60.280, 54.020], ["M9", 60.280, 55.020], ["M9", 60.280, 56.020], ["M9", 60.280, 57.020], ["M9", 60.280, 58.020], ["M9", 60.280, 59.020], ["M9", 60.280, 60.020], ["M9", 60.280, 61.020], ["M9", 60.280, 62.020], ["M9", 60.280, 63.020], ["M9", 60.280, 64.020], ["M9", 60.280, 65.020], ["M9", 60.280, 66.020], ["M9", 60.280, 67.020], ["M9", 60.280, 68.020], ["M9", 60.280, 69.020], ["M9", 114.280, 53.020], ["M9", 114.280, 54.020], ["M9", 114.280, 55.020], ["M9", 114.280, 56.020], ["M9", 114.280, 57.020], ["M9", 114.280, 58.020], ["M9", 114.280, 59.020], ["M9", 114.280, 60.020], ["M9", 114.280, 61.020], ["M9", 114.280, 62.020], ["M9", 114.280, 63.020], ["M9", 114.280, 64.020], ["M9", 114.280, 65.020], ["M9", 114.280, 66.020], ["M9", 114.280, 67.020], ["M9", 114.280, 68.020], ["M9", 114.280, 69.020], ["M9", 168.280, 53.020], ["M9", 168.280, 54.020], ["M9", 168.280, 55.020], ["M9", 168.280, 56.020], ["M9", 168.280, 57.020], ["M9", 168.280, 58.020], ["M9", 168.280, 59.020], ["M9", 168.280, 60.020], ["M9", 168.280, 61.020], ["M9", 168.280, 62.020], ["M9", 168.280, 63.020], ["M9", 168.280, 64.020], ["M9", 168.280, 65.020], ["M9", 168.280, 66.020], ["M9", 168.280, 67.020], ["M9", 168.280, 68.020], ["M9", 168.280, 69.020], ["M9", 222.280, 53.020], ["M9", 222.280, 54.020], ["M9", 222.280, 55.020], ["M9", 222.280, 56.020], ["M9", 222.280, 57.020], ["M9", 222.280, 58.020], ["M9", 222.280, 59.020], ["M9", 222.280, 60.020], ["M9", 222.280, 61.020], ["M9", 222.280, 62.020], ["M9", 222.280, 63.020], ["M9", 222.280, 64.020], ["M9", 222.280, 65.020], ["M9", 222.280, 66.020], ["M9", 222.280, 67.020], ["M9", 222.280, 68.020], ["M9", 222.280, 69.020], ["M9", 211.480, 53.020], ["M9", 211.480, 54.020], ["M9", 211.480, 55.020], ["M9", 211.480, 56.020], ["M9", 211.480, 57.020], ["M9", 211.480, 58.020], ["M9", 211.480, 59.020], ["M9", 211.480, 60.020], ["M9", 211.480, 61.020], ["M9", 211.480, 62.020], ["M9", 211.480, 63.020], ["M9", 211.480, 64.020], ["M9", 211.480, 65.020], ["M9", 211.480, 66.020], ["M9", 211.480, 67.020], ["M9", 211.480, 68.020], ["M9", 211.480, 69.020], ["M9", 265.480, 53.020], ["M9", 265.480, 54.020], ["M9", 265.480, 55.020], ["M9", 265.480, 56.020], ["M9", 265.480, 57.020], ["M9", 265.480, 58.020], ["M9", 265.480, 59.020], ["M9", 265.480, 60.020], ["M9", 265.480, 61.020], ["M9", 265.480, 62.020], ["M9", 265.480, 63.020], ["M9", 265.480, 64.020], ["M9", 265.480, 65.020], ["M9", 265.480, 66.020], ["M9", 265.480, 67.020], ["M9", 265.480, 68.020], ["M9", 265.480, 69.020], ["M9", 319.480, 53.020], ["M9", 319.480, 54.020], ["M9", 319.480, 55.020], ["M9", 319.480, 56.020], ["M9", 319.480, 57.020], ["M9", 319.480, 58.020], ["M9", 319.480, 59.020], ["M9", 319.480, 60.020], ["M9", 319.480, 61.020], ["M9", 319.480, 62.020], ["M9", 319.480, 63.020], ["M9", 319.480, 64.020], ["M9", 319.480, 65.020], ["M9", 319.480, 66.020], ["M9", 319.480, 67.020], ["M9", 319.480, 68.020], ["M9", 319.480, 69.020], ["M9", 373.480, 53.020], ["M9", 373.480, 54.020], ["M9", 373.480, 55.020], ["M9", 373.480, 56.020], ["M9", 373.480, 57.020], ["M9", 373.480, 58.020], ["M9", 373.480, 59.020], ["M9", 373.480, 60.020], ["M9", 373.480, 61.020], ["M9", 373.480, 62.020], ["M9", 373.480, 63.020], ["M9", 373.480, 64.020], ["M9", 373.480, 65.020], ["M9", 373.480, 66.020], ["M9", 373.480, 67.020], ["M9", 373.480, 68.020], ["M9", 373.480, 69.020], ["M9", 362.680, 53.020], ["M9", 362.680, 54.020], ["M9", 362.680, 55.020], ["M9", 362.680, 56.020], ["M9", 362.680, 57.020], ["M9", 362.680, 58.020], ["M9", 362.680, 59.020], ["M9", 362.680, 60.020], ["M9", 362.680, 61.020], ["M9", 362.680, 62.020], ["M9", 362.680, 63.020], ["M9", 362.680, 64.020], ["M9", 362.680, 65.020], ["M9", 362.680, 66.020], ["M9", 362.680, 67.020], ["M9", 362.680, 68.020], ["M9", 362.680, 69.020], ["M9", 416.680, 53.020], ["M9", 416.680, 54.020], ["M9", 416.680, 55.020], ["M9", 416.680, 56.020], ["M9", 416.680, 57.020], ["M9", 416.680, 58.020], ["M9", 416.680, 59.020], ["M9", 416.680, 60.020], ["M9", 416.680, 61.020], ["M9", 416.680, 62.020], ["M9", 416.680, 63.020], ["M9", 416.680, 64.020], ["M9", 416.680, 65.020], ["M9", 416.680, 66.020], ["M9", 416.680, 67.020], ["M9", 416.680, 68.020], ["M9", 416.680, 69.020], ["M9", 470.680, 53.020], ["M9", 470.680, 54.020], ["M9", 470.680, 55.020], ["M9", 470.680, 56.020], ["M9", 470.680, 57.020], ["M9", 470.680, 58.020], ["M9", 470.680, 59.020], ["M9", 470.680, 60.020], ["M9", 470.680, 61.020], ["M9", 470.680, 62.020], ["M9", 470.680, 63.020], ["M9", 470.680, 64.020], ["M9", 470.680, 65.020], ["M9", 470.680, 66.020], ["M9", 470.680, 67.020], ["M9", 470.680, 68.020], ["M9", 470.680, 69.020], ["M9", 513.880, 53.020], ["M9", 513.880, 54.020], ["M9", 513.880, 55.020], ["M9", 513.880, 56.020], ["M9", 513.880, 57.020], ["M9", 513.880, 58.020], ["M9", 513.880, 59.020], ["M9", 513.880, 60.020], ["M9", 513.880, 61.020], ["M9", 513.880, 62.020], ["M9", 513.880, 63.020], ["M9", 513.880, 64.020], ["M9", 513.880, 65.020], ["M9", 513.880, 66.020], ["M9", 513.880, 67.020], ["M9", 513.880, 68.020], ["M9", 513.880, 69.020], ["M9", 567.880, 53.020], ["M9", 567.880, 54.020], ["M9", 567.880, 55.020], ["M9", 567.880, 56.020], ["M9", 567.880, 57.020], ["M9", 567.880, 58.020], ["M9", 567.880, 59.020], ["M9", 567.880, 60.020], ["M9", 567.880, 61.020], ["M9", 567.880, 62.020], ["M9", 567.880, 63.020], ["M9", 567.880, 64.020], ["M9", 567.880, 65.020], ["M9", 567.880, 66.020], ["M9", 567.880, 67.020], ["M9", 567.880, 68.020], ["M9", 567.880, 69.020], ["M9", 621.880, 53.020], ["M9", 621.880, 54.020], ["M9", 621.880, 55.020], ["M9", 621.880, 56.020], ["M9", 621.880, 57.020], ["M9", 621.880, 58.020], ["M9", 621.880, 59.020], ["M9", 621.880, 60.020], ["M9", 621.880, 61.020], ["M9", 621.880, 62.020], ["M9", 621.880, 63.020], ["M9", 621.880, 64.020], ["M9", 621.880, 65.020], ["M9", 621.880, 66.020], ["M9", 621.880, 67.020], ["M9", 621.880, 68.020], ["M9", 621.880, 69.020], ["M9", 611.080, 53.020], ["M9", 611.080, 54.020], ["M9", 611.080, 55.020], ["M9", 611.080, 56.020], ["M9", 611.080, 57.020], ["M9", 611.080, 58.020], ["M9", 611.080, 59.020], ["M9", 611.080, 60.020], ["M9", 611.080, 61.020], ["M9", 611.080, 62.020], ["M9", 611.080, 63.020], ["M9", 611.080, 64.020], ["M9", 611.080, 65.020], ["M9", 611.080, 66.020], ["M9", 611.080, 67.020], ["M9", 611.080, 68.020], ["M9", 611.080, 69.020], ["M9", 17.080, 103.020], ["M9", 17.080, 104.020], ["M9", 17.080, 105.020], ["M9", 17.080, 106.020], ["M9", 17.080, 107.020], ["M9", 17.080, 108.020], ["M9", 17.080, 109.020], ["M9", 17.080, 110.020], ["M9", 17.080, 111.020], ["M9", 17.080, 112.020], ["M9", 17.080, 113.020], ["M9", 17.080, 114.020], ["M9", 17.080, 115.020], ["M9", 17.080, 116.020], ["M9", 17.080, 117.020], ["M9", 17.080, 118.020], ["M9", 17.080, 119.020], ["M9", 71.080, 103.020], ["M9", 71.080, 104.020], ["M9", 71.080, 105.020], ["M9", 71.080, 106.020], ["M9", 71.080, 107.020], ["M9", 71.080, 108.020], ["M9", 71.080, 109.020], ["M9", 71.080, 110.020], ["M9", 71.080, 111.020], ["M9", 71.080, 112.020], ["M9", 71.080, 113.020], ["M9", 71.080, 114.020], ["M9", 71.080, 115.020], ["M9", 71.080, 116.020], ["M9", 71.080, 117.020], ["M9", 71.080, 118.020], ["M9", 71.080, 119.020], ["M9", 60.280, 103.020], ["M9", 60.280, 104.020], ["M9", 60.280, 105.020], ["M9", 60.280, 106.020], ["M9", 60.280, 107.020], ["M9", 60.280, 108.020], ["M9", 60.280, 109.020], ["M9", 60.280, 110.020], ["M9", 60.280, 111.020], ["M9", 60.280, 112.020], ["M9", 60.280, 113.020], ["M9", 60.280, 114.020], ["M9", 60.280, 115.020], ["M9", 60.280, 116.020], ["M9", 60.280, 117.020], ["M9", 60.280, 118.020], ["M9", 60.280, 119.020], ["M9", 114.280, 103.020], ["M9", 114.280, 104.020], ["M9", 114.280, 105.020], ["M9", 114.280, 106.020], ["M9", 114.280, 107.020], ["M9", 114.280, 108.020], ["M9", 114.280, 109.020], ["M9", 114.280, 110.020], ["M9", 114.280, 111.020], ["M9", 114.280, 112.020], ["M9", 114.280, 113.020], ["M9", 114.280, 114.020], ["M9", 114.280, 115.020], ["M9", 114.280, 116.020], ["M9", 114.280, 117.020], ["M9", 114.280, 118.020], ["M9", 114.280, 119.020], ["M9", 168.280, 103.020], ["M9", 168.280, 104.020], ["M9", 168.280, 105.020], ["M9", 168.280, 106.020], ["M9", 168.280, 107.020], ["M9", 168.280, 108.020], ["M9", 168.280, 109.020], ["M9", 168.280, 110.020], ["M9", 168.280, 111.020], ["M9", 168.280, 112.020], ["M9", 168.280, 113.020], ["M9", 168.280, 114.020], ["M9", 168.280, 115.020], ["M9", 168.280, 116.020], ["M9", 168.280, 117.020], ["M9", 168.280, 118.020], ["M9", 168.280, 119.020], ["M9", 222.280, 103.020], ["M9", 222.280, 104.020], ["M9", 222.280, 105.020], ["M9", 222.280, 106.020], ["M9", 222.280, 107.020], ["M9", 222.280, 108.020], ["M9", 222.280, 109.020], ["M9", 222.280, 110.020], ["M9", 222.280, 111.020], ["M9", 222.280, 112.020], ["M9", 222.280, 113.020], ["M9", 222.280, 114.020], ["M9", 222.280, 115.020], ["M9", 222.280, 116.020], ["M9", 222.280, 117.020], ["M9", 222.280, 118.020], ["M9", 222.280, 119.020], ["M9", 211.480, 103.020], ["M9", 211.480, 104.020], ["M9", 211.480, 105.020], ["M9", 211.480, 106.020], ["M9", 211.480, 107.020], ["M9", 211.480, 108.020], ["M9", 211.480, 109.020], ["M9", 211.480, 110.020], ["M9", 211.480, 111.020], ["M9", 211.480, 112.020], ["M9", 211.480, 113.020], ["M9", 211.480, 114.020], ["M9", 211.480, 115.020], ["M9", 211.480, 116.020], ["M9", 211.480, 117.020], ["M9", 211.480, 118.020], ["M9", 211.480, 119.020], ["M9", 265.480, 103.020], ["M9", 265.480, 104.020], ["M9", 265.480, 105.020], ["M9", 265.480, 106.020], ["M9", 265.480, 107.020], ["M9", 265.480, 108.020], ["M9", 265.480, 109.020], ["M9", 265.480, 110.020], ["M9", 265.480, 111.020], ["M9", 265.480, 112.020], ["M9", 265.480, 113.020], ["M9", 265.480, 114.020], ["M9", 265.480, 115.020], ["M9", 265.480, 116.020], ["M9", 265.480, 117.020], ["M9", 265.480, 118.020], ["M9", 265.480, 119.020], ["M9", 319.480, 103.020], ["M9", 319.480, 104.020], ["M9", 319.480, 105.020], ["M9", 319.480, 106.020], ["M9", 319.480, 107.020], ["M9", 319.480, 108.020], ["M9", 319.480, 109.020], ["M9", 319.480, 110.020], ["M9", 319.480, 111.020], ["M9", 319.480, 112.020], ["M9", 319.480, 113.020], ["M9", 319.480, 114.020], ["M9", 319.480, 115.020], ["M9", 319.480, 116.020], ["M9", 319.480, 117.020], ["M9", 319.480, 118.020], ["M9", 319.480, 119.020], ["M9", 373.480, 103.020], ["M9", 373.480, 104.020], ["M9", 373.480, 105.020], ["M9", 373.480, 106.020], ["M9", 373.480, 107.020], ["M9", 373.480, 108.020], ["M9", 373.480, 109.020], ["M9", 373.480, 110.020], ["M9", 373.480, 111.020], ["M9", 373.480, 112.020], ["M9", 373.480, 113.020], ["M9", 373.480, 114.020], ["M9", 373.480, 115.020], ["M9", 373.480, 116.020], ["M9", 373.480, 117.020], ["M9", 373.480, 118.020], ["M9", 373.480, 119.020], ["M9", 362.680, 103.020], ["M9", 362.680, 104.020], ["M9", 362.680, 105.020], ["M9", 362.680, 106.020], ["M9", 362.680, 107.020], ["M9", 362.680, 108.020], ["M9", 362.680, 109.020], ["M9", 362.680, 110.020], ["M9", 362.680, 111.020], ["M9", 362.680, 112.020], ["M9", 362.680, 113.020], ["M9", 362.680, 114.020], ["M9", 362.680, 115.020], ["M9", 362.680, 116.020], ["M9", 362.680, 117.020], ["M9", 362.680, 118.020], ["M9", 362.680, 119.020], ["M9", 416.680, 103.020], ["M9", 416.680, 104.020], ["M9", 416.680, 105.020], ["M9", 416.680, 106.020], ["M9", 416.680, 107.020], ["M9", 416.680, 108.020], ["M9", 416.680, 109.020], ["M9", 416.680, 110.020], ["M9", 416.680, 111.020], ["M9", 416.680, 112.020], ["M9", 416.680, 113.020], ["M9", 416.680, 114.020], ["M9", 416.680, 115.020], ["M9", 416.680, 116.020], ["M9", 416.680, 117.020], ["M9", 416.680, 118.020], ["M9", 416.680, 119.020], ["M9", 470.680, 103.020], ["M9", 470.680, 104.020], ["M9", 470.680, 105.020], ["M9", 470.680, 106.020], ["M9", 470.680, 107.020], ["M9", 470.680, 108.020], ["M9", 470.680, 109.020], ["M9", 470.680, 110.020], ["M9", 470.680, 111.020], ["M9", 470.680, 112.020], ["M9", 470.680, 113.020], ["M9", 470.680, 114.020], ["M9", 470.680, 115.020], ["M9", 470.680, 116.020], ["M9", 470.680, 117.020], ["M9", 470.680, 118.020], ["M9", 470.680, 119.020], ["M9", 513.880, 103.020], ["M9", 513.880, 104.020], ["M9", 513.880, 105.020], ["M9", 513.880, 106.020], ["M9", 513.880, 107.020], ["M9", 513.880, 108.020], ["M9", 513.880, 109.020], ["M9", 513.880, 110.020], ["M9", 513.880, 111.020], ["M9", 513.880, 112.020], ["M9", 513.880, 113.020], ["M9", 513.880, 114.020], ["M9", 513.880, 115.020], ["M9", 513.880, 116.020], ["M9", 513.880, 117.020], ["M9", 513.880, 118.020], ["M9", 513.880, 119.020], ["M9", 567.880, 103.020], ["M9", 567.880, 104.020], ["M9", 567.880, 105.020], ["M9", 567.880, 106.020], ["M9", 567.880, 107.020], ["M9", 567.880, 108.020], ["M9", 567.880, 109.020], ["M9", 567.880, 110.020], ["M9", 567.880, 111.020], ["M9", 567.880, 112.020], ["M9", 567.880, 113.020], ["M9", 567.880, 114.020], ["M9", 567.880, 115.020], ["M9", 567.880, 116.020], ["M9", 567.880, 117.020], ["M9", 567.880, 118.020], ["M9", 567.880, 119.020], ["M9", 621.880, 103.020], ["M9", 621.880, 104.020], ["M9", 621.880, 105.020], ["M9", 621.880, 106.020], ["M9", 621.880, 107.020], ["M9", 621.880, 108.020], ["M9", 621.880, 109.020], ["M9", 621.880, 110.020], ["M9", 621.880, 111.020], ["M9", 621.880, 112.020], ["M9", 621.880, 113.020], ["M9", 621.880, 114.020], ["M9", 621.880, 115.020], ["M9", 621.880, 116.020], ["M9", 621.880, 117.020], ["M9", 621.880, 118.020], ["M9", 621.880, 119.020], ["M9", 611.080, 103.020], ["M9", 611.080, 104.020], ["M9", 611.080, 105.020], ["M9", 611.080, 106.020], ["M9", 611.080, 107.020], ["M9", 611.080, 108.020], ["M9", 611.080, 109.020], ["M9", 611.080, 110.020], ["M9", 611.080, 111.020], ["M9", 611.080, 112.020], ["M9", 611.080, 113.020], ["M9", 611.080, 114.020], ["M9", 611.080, 115.020], ["M9", 611.080, 116.020], ["M9", 611.080, 117.020], ["M9", 611.080, 118.020], ["M9", 611.080, 119.020]]
sources.VSS = [["M9", 46.280, 3.020], ["M9", 46.280, 4.020], ["M9", 46.280, 5.020], ["M9", 46.280, 6.020], ["M9", 46.280, 7.020], ["M9", 46.280, 8.020], ["M9", 46.280, 9.020], ["M9", 46.280, 10.020], ["M9", 46.280, 11.020], ["M9", 46.280, 12.020], ["M9", 46.280, 13.020], ["M9", 46.280, 14.020], ["M9", 46.280, 15.020], ["M9", 46.280, 16.020], ["M9", 46.280, 17.020], ["M9", 46.280, 18.020], ["M9", 46.280, 19.020], ["M9", 35.480, 3.020], ["M9", 35.480, 4.020], ["M9", 35.480, 5.020], ["M9", 35.480, 6.020], ["M9", 35.480, 7.020], ["M9", 35.480, 8.020], ["M9", 35.480, 9.020], ["M9", 35.480, 10.020], ["M9", 35.480, 11.020], ["M9", 35.480, 12.020], ["M9", 35.480, 13.020], ["M9", 35.480, 14.020], ["M9", 35.480, 15.020], ["M9", 35.480, 16.020], ["M9", 35.480, 17.020], ["M9", 35.480, 18.020], ["M9", 35.480, 19.020], ["M9", 89.480, 3.020], ["M9", 89.480, 4.020], ["M9", 89.480, 5.020], ["M9", 89.480, 6.020], ["M9", 89.480, 7.020], ["M9", 89.480, 8.020], ["M9", 89.480, 9.020], ["M9", 89.480, 10.020], ["M9", 89.480, 11.020], ["M9", 89.480, 12.020], ["M9", 89.480, 13.020], ["M9", 89.480, 14.020], ["M9", 89.480, 15.020], ["M9", 89.480, 16.020], ["M9", 89.480, 17.020], ["M9", 89.480, 18.020], ["M9", 89.480, 19.020], ["M9", 143.480, 3.020], ["M9", 143.480, 4.020], ["M9", 143.480, 5.020], ["M9", 143.480, 6.020], ["M9", 143.480, 7.020], ["M9", 143.480, 8.020], ["M9", 143.480, 9.020], ["M9", 143.480, 10.020], ["M9", 143.480, 11.020], ["M9", 143.480, 12.020], ["M9", 143.480, 13.020], ["M9", 143.480, 14.020], ["M9", 143.480, 15.020], ["M9", 143.480, 16.020], ["M9", 143.480, 17.020], ["M9", 143.480, 18.020], ["M9", 143.480, 19.020], ["M9", 197.480, 3.020], ["M9", 197.480, 4.020], ["M9", 197.480, 5.020], ["M9", 197.480, 6.020], ["M9", 197.480, 7.020], ["M9", 197.480, 8.020], ["M9", 197.480, 9.020], ["M9", 197.480, 10.020], ["M9", 197.480, 11.020], ["M9", 197.480, 12.020], ["M9", 197.480, 13.020], ["M9", 197.480, 14.020], ["M9", 197.480, 15.020], ["M9", 197.480, 16.020], ["M9", 197.480, 17.020], ["M9", 197.480, 18.020], ["M9", 197.480, 19.020], ["M9", 186.680, 3.020], ["M9", 186.680, 4.020], ["M9", 186.680, 5.020], ["M9", 186.680, 6.020], ["M9", 186.680, 7.020], ["M9", 186.680, 8.020], ["M9", 186.680, 9.020], ["M9", 186.680, 10.020], ["M9", 186.680, 11.020], ["M9", 186.680, 12.020], ["M9", 186.680, 13.020], ["M9", 186.680, 14.020], ["M9", 186.680, 15.020], ["M9", 186.680, 16.020], ["M9", 186.680, 17.020], ["M9", 186.680, 18.020], ["M9", 186.680, 19.020], ["M9", 240.680, 3.020], ["M9", 240.680, 4.020], ["M9", 240.680, 5.020], ["M9", 240.680, 6.020], ["M9", 240.680, 7.020], ["M9", 240.680, 8.020], ["M9", 240.680, 9.020], ["M9", 240.680, 10.020], ["M9", 240.680, 11.020], ["M9", 240.680, 12.020], ["M9", 240.680, 13.020], ["M9", 240.680, 14.020], ["M9", 240.680, 15.020], ["M9", 240.680, 16.020], ["M9", 240.680, 17.020], ["M9", 240.680, 18.020], ["M9", 240.680, 19.020], ["M9", 294.680, 3.020], ["M9", 294.680, 4.020], ["M9", 294.680, 5.020], ["M9", 294.680, 6.020], ["M9", 294.680, 7.020], ["M9", 294.680, 8.020], ["M9", 294.680, 9.020], ["M9", 294.680, 10.020], ["M9", 294.680, 11.020], ["M9", 294.680, 12.020], ["M9", 294.680, 13.020], ["M9", 294.680, 14.020], ["M9", 294.680, 15.020], ["M9", 294.680, 16.020], ["M9", 294.680, 17.020], ["M9", 294.680, 18.020], ["M9", 294.680, 19.020], ["M9", 348.680, 3.020], ["M9", 348.680, 4.020], ["M9", 348.680, 5.020], ["M9", 348.680, 6.020], ["M9", 348.680, 7.020], ["M9", 348.680, 8.020], ["M9", 348.680, 9.020], ["M9", 348.680, 10.020], ["M9", 348.680, 11.020], ["M9", 348.680, 12.020], ["M9", 348.680, 13.020], ["M9", 348.680, 14.020], ["M9", 348.680, 15.020], ["M9", 348.680, 16.020], ["M9", 348.680, 17.020], ["M9", 348.680, 18.020], ["M9", 348.680, 19.020], ["M9", 337.880, 3.020], ["M9", 337.880, 4.020], ["M9", 337.880, 5.020], ["M9", 337.880, 6.020], ["M9", 337.880, 7.020], ["M9", 337.880, 8.020], ["M9", 337.880, 9.020], ["M9", 337.880, 10.020], ["M9", 337.880, 11.020], ["M9", 337.880, 12.020], ["M9", 337.880, 13.020], ["M9", 337.880, 14.020], ["M9", 337.880, 15.020], ["M9", 337.880, 16.020], ["M9", 337.880, 17.020], ["M9", 337.880, 18.020], ["M9", 337.880, 19.020], ["M9", 391.880, 3.020], ["M9", 391.880, 4.020], ["M9", 391.880, 5.020], ["M9", 391.880, 6.020], ["M9", 391.880, 7.020], ["M9", 391.880, 8.020], ["M9", 391.880, 9.020], ["M9", 391.880, 10.020], ["M9", 391.880, 11.020], ["M9", 391.880, 12.020], ["M9", 391.880, 13.020], ["M9", 391.880, 14.020], ["M9", 391.880, 15.020], ["M9", 391.880, 16.020], ["M9", 391.880, 17.020], ["M9", 391.880, 18.020], ["M9", 391.880, 19.020], ["M9", 445.880, 3.020], ["M9", 445.880, 4.020], ["M9", 445.880, 5.020], ["M9", 445.880, 6.020], ["M9", 445.880, 7.020], ["M9", 445.880, 8.020], ["M9", 445.880, 9.020], ["M9", 445.880, 10.020], ["M9", 445.880, 11.020], ["M9", 445.880, 12.020], ["M9", 445.880, 13.020], ["M9", 445.880, 14.020], ["M9", 445.880, 15.020], ["M9", 445.880, 16.020], ["M9", 445.880, 17.020], ["M9", 445.880, 18.020], ["M9", 445.880, 19.020], ["M9", 489.080, 3.020], ["M9", 489.080, 4.020], ["M9", 489.080, 5.020], ["M9", 489.080, 6.020], ["M9", 489.080, 7.020], ["M9", 489.080, 8.020], ["M9", 489.080, 9.020], ["M9", 489.080, 10.020], ["M9", 489.080, 11.020], ["M9", 489.080, 12.020], ["M9", 489.080, 13.020], ["M9", 489.080, 14.020], ["M9", 489.080, 15.020], ["M9", 489.080, 16.020], ["M9", 489.080, 17.020], ["M9", 489.080, 18.020], ["M9", 489.080, 19.020], ["M9", 543.080, 3.020], ["M9", 543.080, 4.020], ["M9", 543.080, 5.020], ["M9", 543.080, 6.020], ["M9", 543.080, 7.020], ["M9", 543.080, 8.020], ["M9", 543.080, 9.020], ["M9", 543.080, 10.020], ["M9", 543.080, 11.020], ["M9", 543.080, 12.020], ["M9", 543.080, 13.020], ["M9", 543.080, 14.020], ["M9", 543.080, 15.020], ["M9", 543.080, 16.020], ["M9", 543.080, 17.020], ["M9", 543.080, 18.020], ["M9", 543.080, 19.020], ["M9", 597.080, 3.020], ["M9", 597.080, 4.020], ["M9", 597.080, 5.020], ["M9", 597.080, 6.020], ["M9", 597.080, 7.020], ["M9", 597.080, 8.020], ["M9", 597.080, 9.020], ["M9", 597.080, 10.020], ["M9", 597.080, 11.020], ["M9", 597.080, 12.020], ["M9", 597.080, 13.020], ["M9", 597.080, 14.020], ["M9", 597.080, 15.020], ["M9", 597.080, 16.020], ["M9", 597.080, 17.020], ["M9", 597.080, 18.020], ["M9", 597.080, 19.020], ["M9", 586.280, 3.020], ["M9", 586.280, 4.020], ["M9", 586.280, 5.020], ["M9", 586.280, 6.020], ["M9", 586.280, 7.020], ["M9", 586.280, 8.020], ["M9", 586.280, 9.020], ["M9", 586.280, 10.020], ["M9", 586.280, 11.020], ["M9", 586.280, 12.020], ["M9", 586.280, 13.020], ["M9", 586.280, 14.020], ["M9", 586.280, 15.020], ["M9", 586.280, 16.020], ["M9", 586.280, 17.020], ["M9", 586.280, 18.020], ["M9", 586.280, 19.020], ["M9", 46.280, 53.020], ["M9", 46.280, 54.020], ["M9", 46.280, 55.020], ["M9", 46.280, 56.020], ["M9", 46.280, 57.020], ["M9", 46.280, 58.020], ["M9", 46.280, 59.020], ["M9", 46.280, 60.020], ["M9", 46.280, 61.020], ["M9", 46.280, 62.020], ["M9", 46.280, 63.020], ["M9", 46.280, 64.020], ["M9", 46.280, 65.020], ["M9", 46.280, 66.020], ["M9", 46.280, 67.020], ["M9", 46.280, 68.020], ["M9", 46.280, 69.020], ["M9", 35.480, 53.020], ["M9", 35.480, 54.020], ["M9", 35.480, 55.020], ["M9", 35.480, 56.020], ["M9", 35.480, 57.020], ["M9", 35.480, 58.020], ["M9", 35.480, 59.020], ["M9", 35.480, 60.020], ["M9", 35.480, 61.020], ["M9", 35.480, 62.020], ["M9", 35.480, 63.020], ["M9", 35.480, 64.020], ["M9", 35.480, 65.020], ["M9", 35.480, 66.020], ["M9", 35.480, 67.020], ["M9", 35.480, 68.020], ["M9", 35.480, 69.020], ["M9", 89.480, 53.020], ["M9", 89.480, 54.020], ["M9", 89.480, 55.020], ["M9", 89.480, 56.020], ["M9", 89.480, 57.020], ["M9", 89.480, 58.020], ["M9", 89.480, 59.020], ["M9", 89.480, 60.020], ["M9", 89.480, 61.020], ["M9", 89.480, 62.020], ["M9", 89.480, 63.020], ["M9", 89.480, 64.020], ["M9", 89.480, 65.020], ["M9", 89.480, 66.020], ["M9", 89.480, 67.020], ["M9", 89.480, 68.020], ["M9", 89.480, 69.020], ["M9", 143.480, 53.020], ["M9", 143.480, 54.020], ["M9", 143.480, 55.020], ["M9", 143.480, 56.020], ["M9", 143.480, 57.020], ["M9", 143.480, 58.020], ["M9", 143.480, 59.020], ["M9", 143.480, 60.020], ["M9", 143.480, 61.020], ["M9", 143.480, 62.020], ["M9", 143.480, 63.020], ["M9", 143.480, 64.020], ["M9", 143.480, 65.020], ["M9", 143.480, 66.020], ["M9", 143.480, 67.020], ["M9", 143.480, 68.020], ["M9", 143.480, 69.020], ["M9", 197.480, 53.020], ["M9", 197.480, 54.020], ["M9", 197.480, 55.020], ["M9", 197.480, 56.020], ["M9", 197.480, 57.020], ["M9", 197.480, 58.020], ["M9", 197.480, 59.020], ["M9", 197.480, 60.020], ["M9", 197.480, 61.020], ["M9", 197.480, 62.020], ["M9", 197.480, 63.020], ["M9", 197.480, 64.020], ["M9", 197.480, 65.020], ["M9", 197.480, 66.020], ["M9", 197.480, 67.020], ["M9", 197.480, 68.020], ["M9", 197.480, 69.020], ["M9", 186.680, 53.020], ["M9", 186.680, 54.020], ["M9", 186.680, 55.020], ["M9", 186.680, 56.020], ["M9", 186.680, 57.020], ["M9", 186.680, 58.020], ["M9", 186.680, 59.020], ["M9", 186.680, 60.020], ["M9", 186.680, 61.020], ["M9", 186.680, 62.020], ["M9", 186.680, 63.020], ["M9", 186.680, 64.020], ["M9", 186.680, 65.020], ["M9", 186.680, 66.020], ["M9", 186.680, 67.020], ["M9", 186.680, 68.020], ["M9", 186.680, 69.020], ["M9", 240.680, 53.020], ["M9", 240.680, 54.020], ["M9", 240.680, 55.020], ["M9", 240.680, 56.020], ["M9", 240.680, 57.020], ["M9", 240.680, 58.020], ["M9", 240.680, 59.020], ["M9", 240.680, 60.020], ["M9", 240.680, 61.020], ["M9", 240.680, 62.020], ["M9", 240.680, 63.020], ["M9", 240.680, 64.020], ["M9", 240.680, 65.020], ["M9", 240.680, 66.020], ["M9", 240.680, 67.020], ["M9", 240.680, 68.020], ["M9", 240.680, 69.020], ["M9", 294.680, 53.020], ["M9", 294.680, 54.020], ["M9", 294.680, 55.020], ["M9", 294.680, 56.020], ["M9", 294.680, 57.020], ["M9", 294.680, 58.020], ["M9", 294.680, 59.020], ["M9", 294.680, 60.020], ["M9", 294.680, 61.020], ["M9", 294.680, 62.020], ["M9", 294.680, 63.020], ["M9", 294.680, 64.020], ["M9", 294.680, 65.020], ["M9", 294.680, 66.020], ["M9", 294.680, 67.020], ["M9", 294.680, 68.020], ["M9", 294.680, 69.020], ["M9", 348.680, 53.020], ["M9", 348.680, 54.020], ["M9", 348.680, 55.020], ["M9", 348.680, 56.020], ["M9", 348.680, 57.020], ["M9", 348.680, 58.020], ["M9", 348.680, 59.020], ["M9", 348.680, 60.020], ["M9", 348.680, 61.020], ["M9", 348.680, 62.020], ["M9", 348.680, 63.020], ["M9", 348.680, 64.020], ["M9", 348.680, 65.020], ["M9", 348.680, 66.020], ["M9", 348.680, 67.020], ["M9", 348.680, 68.020], ["M9", 348.680, 69.020], ["M9", 337.880, 53.020], ["M9", 337.880, 54.020], ["M9", 337.880, 55.020], ["M9", 337.880, 56.020], ["M9", 337.880, 57.020], ["M9", 337.880, 58.020], ["M9", 337.880, 59.020], ["M9", 337.880, 60.020], ["M9", 337.880, 61.020], ["M9", 337.880, 62.020], ["M9", 337.880, 63.020], ["M9", 337.880, 64.020], ["M9", 337.880, 65.020], ["M9", 337.880, 66.020], ["M9", 337.880, 67.020], ["M9", 337.880, 68.020], ["M9", 337.880, 69.020], ["M9", 391.880, 53.020], ["M9", 391.880, 54.020], ["M9", 391.880, 55.020], ["M9", 391.880, 56.020], ["M9", 391.880, 57.020], ["M9", 391.880, 58.020], ["M9", 391.880, 59.020], ["M9", 391.880, 60.020], ["M9", 391.880, 61.020], ["M9", 391.880, 62.020], ["M9", 391.880, 63.020], ["M9", 391.880, 64.020], ["M9", 391.880, 65.020], ["M9", 391.880, 66.020], ["M9", 391.880, 67.020], ["M9", 391.880, 68.020], ["M9", 391.880, 69.020], ["M9", 445.880, 53.020], ["M9", 445.880, 54.020], ["M9", 445.880, 55.020], ["M9", 445.880, 56.020], ["M9", 445.880, 57.020], ["M9", 445.880, 58.020], ["M9", 445.880, 59.020], ["M9", 445.880, 60.020], ["M9", 445.880, 61.020], ["M9", 445.880, 62.020], ["M9", 445.880, 63.020], ["M9", 445.880, 64.020], ["M9", 445.880, 65.020], ["M9", 445.880, 66.020], ["M9", 445.880, 67.020], ["M9", 445.880, 68.020], ["M9", 445.880, 69.020], ["M9", 489.080, 53.020], ["M9", 489.080, 54.020], ["M9", 489.080, 55.020], ["M9", 489.080, 56.020], ["M9", 489.080, 57.020], ["M9", 489.080, 58.020], ["M9", 489.080, 59.020], ["M9", 489.080, 60.020], ["M9", 489.080, 61.020], ["M9", 489.080, 62.020], ["M9", 489.080, 63.020], ["M9", 489.080, 64.020], ["M9", 489.080, 65.020], ["M9", 489.080, 66.020], ["M9", 489.080, 67.020], ["M9", 489.080, 68.020], ["M9", 489.080, 69.020], ["M9", 543.080, 53.020], ["M9", 543.080, 54.020], ["M9", 543.080, 55.020], ["M9", 543.080, 56.020], ["M9", 543.080, 57.020], ["M9", 543.080, 58.020], ["M9", 543.080, 59.020], ["M9", 543.080, 60.020], ["M9", 543.080, 61.020], ["M9", 543.080, 62.020], ["M9", 543.080, 63.020], ["M9", 543.080, 64.020], ["M9", 543.080, 65.020], ["M9", 543.080, 66.020], ["M9", 543.080, 67.020], ["M9", 543.080, 68.020], ["M9", 543.080, 69.020], ["M9", 597.080, 53.020], ["M9", 597.080, 54.020], ["M9", 597.080, 55.020], ["M9", 597.080, 56.020], ["M9", 597.080, 57.020], ["M9", 597.080, 58.020], ["M9", 597.080, 59.020], ["M9", 597.080, 60.020], ["M9", 597.080, 61.020], ["M9", 597.080, 62.020], ["M9", 597.080, 63.020], ["M9", 597.080, 64.020], ["M9", 597.080, 65.020], ["M9", 597.080, 66.020], ["M9", 597.080, 67.020], ["M9", 597.080, 68.020], ["M9", 597.080, 69.020], ["M9", 586.280, 53.020], ["M9", 586.280, 54.020], ["M9", 586.280, 55.020], ["M9", 586.280, 56.020], ["M9", 586.280, 57.020], ["M9", 586.280, 58.020], ["M9", 586.280, 59.020], ["M9", 586.280, 60.020], ["M9", 586.280, 61.020], ["M9", 586.280, 62.020], ["M9", 586.280, 63.020], ["M9", 586.280, 64.020], ["M9", 586.280, 65.020], ["M9", 586.280, 66.020], ["M9", 586.280, 67.020], ["M9", 586.280, 68.020], ["M9", 586.280, 69.020], ["M9", 46.280, 103.020], ["M9", 46.280, 104.020], ["M9", 46.280, 105.020], ["M9", 46.280, 106.020], ["M9", 46.280, 107.020], ["M9", 46.280, 108.020], ["M9", 46.280, 109.020], ["M9", 46.280, 110.020], ["M9", 46.280, 111.020], ["M9", 46.280, 112.020], ["M9", 46.280, 113.020], ["M9", 46.280, 114.020], ["M9", 46.280, 115.020], ["M9", 46.280, 116.020], ["M9", 46.280, 117.020], ["M9", 46.280, 118.020], ["M9", 46.280, 119.020], ["M9", 35.480, 103.020], ["M9", 35.480, 104.020], ["M9", 35.480, 105.020], ["M9", 35.480, 106.020], ["M9", 35.480, 107.020], ["M9", 35.480, 108.020], ["M9", 35.480, 109.020], ["M9", 35.480, 110.020], ["M9", 35.480, 111.020], ["M9", 35.480, 112.020], ["M9", 35.480, 113.020], ["M9", 35.480, 114.020], ["M9", 35.480, 115.020], ["M9", 35.480, 116.020], ["M9", 35.480, 117.020], ["M9", 35.480, 118.020], ["M9", 35.480, 119.020], ["M9", 89.480, 103.020], ["M9", 89.480, 104.020], ["M9", 89.480, 105.020], ["M9", 89.480, 106.020], ["M9", 89.480, 107.020], ["M9", 89.480, 108.020], ["M9", 89.480, 109.020], ["M9", 89.480, 110.020], ["M9", 89.480, 111.020], ["M9", 89.480, 112.020], ["M9", 89.480, 113.020], ["M9", 89.480, 114.020], ["M9", 89.480, 115.020], ["M9", 89.480, 116.020], ["M9", 89.480, 117.020], ["M9", 89.480, 118.020], ["M9", 89.480, 119.020], ["M9", 143.480, 103.020], ["M9", 143.480, 104.020], ["M9", 143.480, 105.020], ["M9", 143.480, 106.020], ["M9", 143.480, 107.020], ["M9", 143.480, 108.020], ["M9", 143.480, 109.020], ["M9", 143.480, 110.020], ["M9", 143.480, 111.020], ["M9", 143.480, 112.020], ["M9", 143.480, 113.020], ["M9", 143.480, 114.020], ["M9", 143.480, 115.020], ["M9", 143.480, 116.020], ["M9", 143.480, 117.020], ["M9", 143.480, 118.020], ["M9", 143.480, 119.020], ["M9", 197.480, 103.020], ["M9", 197.480, 104.020], ["M9", 197.480, 105.020], ["M9", 197.480, 106.020], ["M9", 197.480, 107.020], ["M9", 197.480, 108.020], ["M9", 197.480, 109.020], ["M9", 197.480, 110.020], ["M9", 197.480, 111.020], ["M9", 197.480, 112.020], ["M9", 197.480, 113.020], ["M9", 197.480, 114.020], ["M9", 197.480, 115.020], ["M9", 197.480, 116.020], ["M9", 197.480, 117.020], ["M9", 197.480, 118.020], ["M9", 197.480, 119.020], ["M9", 186.680, 103.020], ["M9", 186.680, 104.020], ["M9", 186.680, 105.020], ["M9", 186.680, 106.020], ["M9", 186.680, 107.020], ["M9", 186.680, 108.020], ["M9", 186.680, 109.020], ["M9", 186.680, 110.020], ["M9", 186.680, 111.020], ["M9", 186.680, 112.020], ["M9", 186.680, 113.020], ["M9", 186.680, 114.020], ["M9", 186.680, 115.020], ["M9", 186.680, 116.020], ["M9", 186.680, 117.020], ["M9", 186.680, 118.020], ["M9", 186.680, 119.020], ["M9", 240.680, 103.020], ["M9", 240.680, 104.020], ["M9", 240.680, 105.020], ["M9", 240.680, 106.020], ["M9", 240.680, 107.020], ["M9", 240.680, 108.020], ["M9", 240.680, 109.020], ["M9", 240.680, 110.020], ["M9", 240.680, 111.020], ["M9", 240.680, 112.020], ["M9", 240.680, 113.020], ["M9", 240.680, 114.020], ["M9", 240.680, 115.020], ["M9", 240.680, 116.020], ["M9", 240.680, 117.020], ["M9", 240.680, 118.020], ["M9", 240.680, 119.020], ["M9", 294.680, 103.020], ["M9", 294.680, 104.020], ["M9", 294.680, 105.020], ["M9", 294.680, 106.020], ["M9", 294.680, 107.020], ["M9", 294.680, 108.020], ["M9", 294.680, 109.020], ["M9", 294.680, 110.020], ["M9", 294.680, 111.020], ["M9", 294.680, 112.020], ["M9", 294.680, 113.020], ["M9", 294.680, 114.020], ["M9", 294.680, 115.020], ["M9", 294.680, 116.020], ["M9", 294.680, 117.020], ["M9", 294.680, 118.020], ["M9", 294.680, 119.020], ["M9", 348.680, 103.020], ["M9", 348.680, 104.020], ["M9", 348.680, 105.020], ["M9", 348.680, 106.020], ["M9", 348.680, 107.020], ["M9", 348.680, 108.020], ["M9", 348.680, 109.020], ["M9", 348.680, 110.020], ["M9", 348.680, 111.020], ["M9", 348.680, 112.020], ["M9", 348.680, 113.020], ["M9", 348.680, 114.020], ["M9", 348.680, 115.020], ["M9", 348.680, 116.020], ["M9", 348.680, 117.020], ["M9", 348.680, 118.020], ["M9", 348.680, 119.020], ["M9", 337.880, 103.020], ["M9", 337.880, 104.020], ["M9", 337.880, 105.020], ["M9", 337.880, 106.020], ["M9", 337.880, 107.020], ["M9", 337.880, 108.020], ["M9", 337.880, 109.020], ["M9", 337.880, 110.020], ["M9", 337.880, 111.020], ["M9", 337.880, 112.020], ["M9", 337.880, 113.020], ["M9", 337.880, 114.020], ["M9", 337.880, 115.020], ["M9", 337.880, 116.020], ["M9", 337.880, 117.020], ["M9", 337.880, 118.020], ["M9", 337.880, 119.020], ["M9", 391.880, 103.020], ["M9", 391.880, 104.020], ["M9", 391.880, 105.020], ["M9", 391.880, 106.020], ["M9", 391.880, 107.020], ["M9", 391.880, 108.020], ["M9", 391.880, 109.020], ["M9", 391.880, 110.020], ["M9", 391.880, 111.020], ["M9", 391.880, 112.020], ["M9", 391.880, 113.020], ["M9", 391.880, 114.020], ["M9", 391.880, 115.020], ["M9", 391.880, 116.020], ["M9", 391.880, 117.020], ["M9", 391.880, 118.020], ["M9", 391.880, 119.020], ["M9", 445.880, 103.020], ["M9", 445.880, 104.020], ["M9", 445.880, 105.020], ["M9", 445.880, 106.020], ["M9", 445.880, 107.020], ["M9", 445.880, 108.020], ["M9", 445.880, 109.020], ["M9", 445.880, 110.020], ["M9", 445.880, 111.020], ["M9", 445.880, 112.020], ["M9", 445.880, 113.020], ["M9", 445.880, 114.020], ["M9", 445.880, 115.020], ["M9", 445.880, 116.020], ["M9", 445.880, 117.020], ["M9", 445.880, 118.020], ["M9", 445.880, 119.020], ["M9", 489.080, 103.020], ["M9", 489.080, 104.020], ["M9", 489.080, 105.020], ["M9", 489.080, 106.020], ["M9", 489.080, 107.020], ["M9", 489.080, 108.020], ["M9", 489.080, 109.020], ["M9", 489.080, 110.020], ["M9", 489.080, 111.020], ["M9", 489.080, 112.020], ["M9", 489.080, 113.020], ["M9", 489.080, 114.020], ["M9", 489.080, 115.020], ["M9", 489.080, 116.020], ["M9", 489.080, 117.020], ["M9", 489.080, 118.020], ["M9", 489.080, 119.020], ["M9", 543.080, 103.020], ["M9", 543.080, 104.020], ["M9", 543.080, 105.020], ["M9", 543.080, 106.020], ["M9", 543.080, 107.020], ["M9", 543.080, 108.020], ["M9", 543.080, 109.020], ["M9", 543.080, 110.020], ["M9", 543.080, 111.020], ["M9", 543.080, 112.020], ["M9", 543.080, 113.020], ["M9", 543.080, 114.020], ["M9", 543.080, 115.020], ["M9", 543.080, 116.020], ["M9", 543.080, 117.020], ["M9", 543.080, 118.020], ["M9", 543.080, 119.020], ["M9", 597.080, 103.020], ["M9", 597.080, 104.020], ["M9", 597.080, 105.020], ["M9", 597.080, 106.020], ["M9", 597.080, 107.020], ["M9", 597.080, 108.020], ["M9", 597.080, 109.020], ["M9", 597.080, 110.020], ["M9", 597.080, 111.020], ["M9", 597.080, 112.020], ["M9", 597.080, 113.020], ["M9", 597.080, 114.020], ["M9", 597.080, 115.020], ["M9", 597.080, 116.020], ["M9", 597.080, 117.020], ["M9", 597.080, 118.020], ["M9", 597.080, 119.020], ["M9", 586.280, 103.020], ["M9", 586.280, 104.020], ["M9", 586.280, 105.020], ["M9", 586.280, 106.020], ["M9", 586.280, 107.020], ["M9", 586.280, 108.020], ["M9", 586.280, 109.020], ["M9", 586.280, 110.020], ["M9", 586.280, 111.020], ["M9", 586.280, 112.020], ["M9", 586.280, 113.020], ["M9", 586.280, 114.020], ["M9", 586.280, 115.020], ["M9", 586.280, 116.020], ["M9", 586.280, 117.020], ["M9", 586.280, 118.020], ["M9", 586.280, 119.020]]
# end of bump feed points
