# reset runs of the top's RTL bench from random start states, and a faulty copy that they must catch
.PHONY: bench-reset bench-reset-bad

include tools/bench.mk

BENCH_DESIGN := designs/fernleaf_pol.json
BENCH_DUT := fernleaf_pol
BENCH_TOP := fernleaf_pol_tb
BENCH_OUT := build/bench
# the clock gate wrapper instantiates the kit's ICG cell
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Each run is a test and a seed. The seed draws both the bench's stimulus and the start state of the design.
BENCH_RESET_RUNS := reset.6 reset.16 reset.26 preset.7 preset.17 preset.27

# a copy of the RTL in which the TICK register keeps its value through rst_n
# A zero start equals its reset value and hides the fault. A random start can also draw K = 0, about one seed
# in 16 (seed 7 misses the fault), so the faulty runs use seeds that catch it.
BENCH_FAULTY := $(BENCH_OUT)/faulty/fp_top_cfg_master.sv
BENCH_FAULTY_RUNS := reset.6 reset.16 reset.26

$(BENCH_OUT)/rtl.f: $(BENCH_DESIGN) mk/bench.mk
	@mkdir -p $(@D)
	{ echo models/fakeregfile_128x64.v; \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $<; \
	} > $@

$(BENCH_OUT)/faulty.f: $(BENCH_OUT)/rtl.f rtl/fp_top_cfg_master.sv
	@mkdir -p $(dir $(BENCH_FAULTY))
	sed 's/tick_q <= 4.d0;/tick_q <= tick_q;/' rtl/fp_top_cfg_master.sv > $(BENCH_FAULTY)
	@! cmp -s rtl/fp_top_cfg_master.sv $(BENCH_FAULTY) || { echo "the reset of tick_q was not removed"; exit 1; }
	sed 's|^rtl/fp_top_cfg_master.sv$$|$(BENCH_FAULTY)|' $< > $@
	@grep -qx '$(BENCH_FAULTY)' $@ || { echo "$@ does not name the faulty copy"; exit 1; }

# one run of $$run with $(1) the start options, $(2) the file list and $(3) the log, showing the bench's seed,
# start and figures lines
bench_run = test=$${run%.*}; seed=$${run\#*.}; \
    status=0; $(BENCH_SIM) --seed $$seed $(1) --top $(BENCH_TOP) -f $(2) $(BENCH_CELLS) +test=$$test +seed=$$seed \
        > $(3) 2>&1 || status=$$?; \
    { grep -E '^(test |start outputs |words )' $(3) || true; } | sed 's/^/    /'

# a pass needs a clean exit, no failure line and BENCH PASS last
bench_passed = [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(1) && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]

bench-reset: $(BENCH_OUT)/rtl.f
	@mkdir -p $(BENCH_OUT)/reset
	@failed=0; \
	for run in $(BENCH_RESET_RUNS); do \
	    log=$(BENCH_OUT)/reset/$$run.log; \
	    $(call bench_run,$(call bench_random_start,$$seed,$(BENCH_DUT)),$<,$$log); \
	    if $(call bench_passed,$$log); then echo "PASS $$run, random start"; \
	    else echo "FAIL $$run, random start: $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed reset runs failed"; exit 1; fi

# every faulty run from a random start must fail in the bench, and the first from a zero start must pass
bench-reset-bad: $(BENCH_OUT)/faulty.f
	@mkdir -p $(BENCH_OUT)/faulty
	@wrong=0; \
	for run in $(BENCH_FAULTY_RUNS); do \
	    log=$(BENCH_OUT)/faulty/$$run.random.log; \
	    $(call bench_run,$(call bench_random_start,$$seed,$(BENCH_DUT)),$<,$$log); \
	    if grep -q '^BENCH FAIL' $$log && ! { $(call bench_passed,$$log); }; then \
	        echo "caught $$run, random start: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-100)"; \
	    else echo "missed $$run, random start: $$log"; wrong=$$((wrong + 1)); fi; \
	done; \
	run=$(firstword $(BENCH_FAULTY_RUNS)); log=$(BENCH_OUT)/faulty/$$run.zero.log; \
	$(call bench_run,$(call bench_zero_start,$(BENCH_DUT)),$<,$$log); \
	if $(call bench_passed,$$log); then echo "passed $$run, zero start"; \
	else echo "failed $$run, zero start, so the fault does not rest on the start state: $$log"; wrong=$$((wrong + 1)); fi; \
	if [ $$wrong -ne 0 ]; then echo "the faulty copy gave $$wrong unexpected results"; exit 1; fi; \
	echo "missing reset of tick_q: caught from random starts only"
