include = "signoff/fp_packer.limits.toml"
design = "designs/fp_packer.json"
patience = 2

[files]
synth = "build/fp_packer/1_synth.v"
def = "build/fp_packer/final.def"
gds = "build/fp_packer/final.gds"

# the bench runs the packer where it stands, beside the policers and their memories
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fp_packer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fp_packer_shift.sdc"]

# port budgets: the top spends at most 450 ps of each cycle on its side of every boundary
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
