# Stepping C0, written by scripts/stepping_config.py from signoff/fp_packer_b0.toml: edit that file or the
# script, and run it again. C0 is B0 with spare clusters and one repair round of hold and slew cells.
include = "signoff/fp_packer_c0.limits.toml"
design = "designs/fp_packer.json"
patience = 2

[files]
synth = "build/fp_packer/1_synth.v"
def = "build/c0/fp_packer/final.def"
gds = "build/c0/fp_packer/final.gds"

# the bench runs the packer where it stands, beside the policers and their memories

# Spares and the repair round's buffers are added; every B0 cell keeps its master and place, fill aside, which
# the final stage draws again around them. The buffers (c0_*) are changes that the logic freeze allows, so only
# the spares, with the flops that join the tree, are excepted.
[frozen]
start = "build/b0/fp_packer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "C0 adds spare clusters (spare_*), whose flops join leaf nets of the tree, to the routed B0 database"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fp_packer_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fp_packer_b0_shift.sdc"]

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

# The configuration bus is 32 bits wide for every partition, and the packer's widest register (a class-table
# entry) has 8, so its upper read-data bits are 0 and its upper write-data bits are not read.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[8]", "cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the packer's registers are at most 8 bits wide on a 32-bit configuration bus"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the packer's registers are at most 8 bits wide on a 32-bit configuration bus"
