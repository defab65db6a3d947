include = "signoff/fernleaf_pol.limits.toml"
design = "designs/fernleaf_pol.json"
patience = 3

[files]
synth = "build/fernleaf_pol/1_synth.v"
def = "build/fernleaf_pol/final.def"
gds = "build/fernleaf_pol/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
