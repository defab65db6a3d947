# the simulator on a routed netlist, in four states from unknown and without timing, on one thread so that runs repeat
# The checks fill in {top} and {files}, the bench's module and its file list.
GATESIM_RUN = $(SIM) sim -nospecify --threads 1 --seed 1 --top {top} -f {files}
