# synthesis, layout, simulation and equivalence
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

THREADS ?= 4

# the clock tree stage's options that only this layout tool takes
export TREE_HOOK := tools/hooks/cts.tcl

# command lines, of which PNR_RUN takes a script and EQUIV_RUN a job file
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
EQUIV_JOB_SCRIPT = tools/eqcheck_job.py
EQUIV_JOB = python3 $(EQUIV_JOB_SCRIPT)
EQUIV_RUN = $(EQUIV) --config

# versions, part of every stage stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# messages by which synthesis and the timer tell of a constraint that matched nothing or could not run
LOG_FAILURES = \[SDC-[0-9]+\]|\[WARNING STA-[0-9]+\].*(not found|does nothing)
