# The 1.2 GHz grade: what differs from the 1.1 GHz settings, read after them, by stage, each with its reason.

# clock tree
# Synthesis at 833 ps gave a register tree about 30 ps shorter at SS (latency 227.7 to 240.5 ps, against
# 258.7 to 268.0 ps at 1.1 GHz), while the memories' branch off the root buffer kept its delay, so the
# registers that feed the memories launch later against the memories' clock. With the grade's 10 ps of hold
# uncertainty their inputs had -6.5 ps of hold slack before repair (28.8 ps at 1.1 GHz), and hold repair adds
# delay cells there. Taking the memories' trunk from the clock pin's own net instead gave 15.5 ps, but the
# pin's wire to the memory row then reached 122 ps of slew against the 100 ps limit.
set sram_hold_floor -10
