# The 1.2 GHz grade: what differs from the 1.1 GHz settings, read after them, by stage, each with its reason.

# clock tree
# Synthesis at 833 ps gave a register tree about 30 ps shorter at SS (latency 227.7 to 240.5 ps, against
# 258.7 to 268.0 ps at 1.1 GHz), while the memories' branch off the root buffer kept its delay. With the
# grade's 10 ps of hold uncertainty the memory inputs had -6.5 ps of hold slack before repair at FF. The
# branch is therefore fed from the clock pin's net through a tap buffer beside the root buffer, which
# leaves out the root buffer and its load. The pin's net gains one input and no wire, since a trunk fed
# from the pin's own net took its wire to the memory row up to 122 ps of slew. In RVT the three branch
# buffers gave 0.7 ps and in LVT 14.2 ps, so they are SLVT, which gives 21.1 ps.
set sram_clock_depth 0
set sram_tap_buffer BUFx12f_ASAP7_75t_SL
set sram_trunk_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
