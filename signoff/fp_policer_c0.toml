# Stepping C0, written by scripts/stepping_config.py from signoff/fp_policer_b0.toml: edit that file or the
# script, and run it again. C0 is B0 with spare clusters and one repair round of hold and slew cells.
include = "signoff/fp_policer_c0.limits.toml"
design = "designs/fp_policer.json"
patience = 2

[files]
synth = "build/fp_policer/1_synth.v"
def = "build/c0/fp_policer/final.def"
gds = "build/c0/fp_policer/final.gds"

# Spares and the repair round's buffers are added; every B0 cell keeps its master and place, fill aside, which
# the final stage draws again around them. The buffers (c0_*) are changes that the logic freeze allows, so only
# the spares, with the flops that join the tree, are excepted.
[frozen]
start = "build/b0/fp_policer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "C0 adds spare clusters (spare_*), whose flops join leaf nets of the tree, to the routed B0 database"

# The memory's Liberty carries placeholder energy on every clock edge, so sign-off reads a run-time copy
# without its power tables, and the specification's 2.0 mW is each memory's whole power.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fp_policer_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fp_policer_b0_shift.sdc"]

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

# BKT_CMD, the widest policer register, ends at bit 24 of the 32-bit configuration bus
[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no policer register uses configuration write data above bit 24"
