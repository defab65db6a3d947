# reset runs of the top's RTL bench from random start states, and a faulty copy that they must catch
.PHONY: bench-reset bench-reset-bad bench-periods bench-periods-ci bench-protocol-bad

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

# the run list at clk periods around both grades', at its own seeds and two more
BENCH_PERIODS := 0.800 0.810 0.820 0.830 0.833 0.840 0.850 0.860 0.870 0.880 0.890 0.900 0.909 0.910 0.920 \
    0.930 0.940 0.950
BENCH_PERIODS_CI := 0.800 0.833 0.909 0.950
BENCH_JOBS ?= 8
bench_periods = python3 scripts/bench_periods.py --design $(BENCH_DESIGN) --sim '$(BENCH_SIM)' \
    --random-start '$(call bench_random_start,{seed},$(BENCH_DUT))' --top $(BENCH_TOP) --cells $(BENCH_CELLS) \
    --jobs $(BENCH_JOBS)

bench-periods: $(BENCH_OUT)/rtl.f scripts/bench_periods.py
	$(bench_periods) --files $< --periods '$(BENCH_PERIODS)' --out $(BENCH_OUT)/periods

bench-periods-ci: $(BENCH_OUT)/rtl.f scripts/bench_periods.py
	$(bench_periods) --files $< --periods '$(BENCH_PERIODS_CI)' --out $(BENCH_OUT)/periods_ci

# Copies of the bench with the APB master's old start of a back-to-back transfer away from a completion, one
# with the monitor's check of when the bus changes taken out as well. Each must fail at 0.833 ns on test=apb
# seed 4 with its own message.
BENCH_PROTOCOL := $(BENCH_OUT)/protocol
BENCH_PROTOCOL_START := s/if (!back_to_back || \$$realtime != pclk_fall_time) begin/if (!back_to_back) begin/
BENCH_PROTOCOL_EDGE := s/if (\$$realtime > 0.0 \&\& \$$realtime != pclk_fall_time) begin/if (1'b0) begin/

$(BENCH_PROTOCOL)/%/fernleaf_pol_tb.sv: tb/fernleaf_pol_tb.sv mk/bench.mk
	@mkdir -p $(@D)
	sed -e '$(BENCH_PROTOCOL_START)' $(if $(filter edge,$*),-e "$(BENCH_PROTOCOL_EDGE)") $< > $@
	@[ "$$(diff $< $@ | grep -c '^>')" -eq $(if $(filter edge,$*),2,1) ] || { echo "$@ does not hold the faulty lines"; exit 1; }

$(BENCH_PROTOCOL)/%/rtl.f: $(BENCH_OUT)/rtl.f $(BENCH_PROTOCOL)/%/fernleaf_pol_tb.sv
	sed 's|^tb/fernleaf_pol_tb.sv$$|$(BENCH_PROTOCOL)/$*/fernleaf_pol_tb.sv|' $< > $@
	@grep -qx '$(BENCH_PROTOCOL)/$*/fernleaf_pol_tb.sv' $@ || { echo "$@ does not name the faulty copy"; exit 1; }

bench-protocol-bad: $(foreach copy,start edge,$(BENCH_PROTOCOL)/$(copy)/rtl.f $(BENCH_PROTOCOL)/$(copy)/fernleaf_pol_tb.sv) \
    scripts/bench_periods.py
	@wrong=0; \
	for copy in start edge; do \
	    case $$copy in start) expected='bench: APB select or enable changed at [0-9]+ ps, away from a falling pclk edge';; \
	        edge) expected='bench: psel and penable high at the pclk edge of [0-9]+ ps with no transfer open';; esac; \
	    out=$(BENCH_PROTOCOL)/$$copy/runs; \
	    if $(bench_periods) --files $(BENCH_PROTOCOL)/$$copy/rtl.f --periods 0.833 --seed-offsets 0 --only apb.4 \
	        --out $$out; then echo "missed: the copy $$copy passed"; wrong=$$((wrong + 1)); \
	    elif grep -qE "^BENCH FAIL: $$expected" $$out/apb.4.0.833.log; then \
	        echo "caught, copy $$copy: $$(grep -m 1 '^BENCH FAIL' $$out/apb.4.0.833.log)"; \
	    else echo "the copy $$copy failed without the message '$$expected'"; wrong=$$((wrong + 1)); fi; \
	done; \
	[ $$wrong -eq 0 ]
