# the simulator on the RTL bench, on one thread so that runs repeat
BENCH_SIM = $(SIM) sim --threads 1 --timescale 1ns/1ps

# every register and memory under the named module starts from two-state values that the seed draws, or from 0
bench_random_start = --two-state=random:$(1) --two-state-module $(2)
bench_zero_start = --two-state=0 --two-state-module $(1)

# a define for the bench's sources, as in $(call bench_define,NAME)
bench_define = +define+$(1)
