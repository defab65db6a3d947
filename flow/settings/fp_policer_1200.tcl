# The 1.2 GHz grade: what differs from the 1.1 GHz settings, read after them, by stage, each with its reason.

# clock tree
# Synthesis at 833 ps gave a register tree about 30 ps shorter at SS (latency 227.7 to 240.5 ps, against
# 258.7 to 268.0 ps at 1.1 GHz), while the memories' branch off the root buffer kept its delay, so the
# registers that feed the memories launched later against the memories' clock: -6.5 ps of hold slack at their
# inputs before repair, against 28.8 ps, with the grade's 10 ps of hold uncertainty. The memories' trunk is
# taken from the clock pin's own net, ahead of the root buffer.
set sram_clock_depth 0
