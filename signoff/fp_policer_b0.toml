# B0 stepping: an ECO on the routed A0 layout, under the same limits, with hold uncertainty of 10 ps and a
# maximum transition of 100 ps on every net in its constraints. The ECO adds hold buffers and leaves the
# RTL, macros, pins and clock tree as they are.
include = "signoff/fp_policer.limits.toml"
design = "designs/fp_policer.json"
patience = 2

[files]
synth = "build/fp_policer/1_synth.v"
def = "build/b0/fp_policer/final.def"
gds = "build/b0/fp_policer/final.gds"

# Only the ECO's own cells are added; every A0 cell keeps its place, fill aside, which the final stage
# draws again around them.
[frozen]
start = "build/fp_policer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "B0 is an ECO on the routed A0 database"

[[goal]]
figure = "eco_instances_pct"
value = "(cells_added + cells_moved) * 100.0 / placed_cells"
max = 3.0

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

# B0's hold uncertainty of 10 ps, in every clock and mode. Sign-off judges each key by the first entry
# that matches, which is the included limits' 5 ps, so these entries do not bind: a copy of the B0 mode
# files with 5 ps passed the sdc check. make check-b0-constraints holds the 10 ps instead.
[[timing.clock]]
name = "clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]

# The locked max_slew_ns of 0.150 cannot be tightened from here either, so the 100 ps limit on every
# net binds through the set_max_transition of the B0 constraints, which the electrical check reads.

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
