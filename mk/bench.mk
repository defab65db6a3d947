# reset runs of the top's RTL bench from random start states, and a faulty copy that they must catch
.PHONY: bench-reset bench-reset-bad bench-periods bench-periods-ci bench-protocol-bad bench-c1 bench-c1-bad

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

# Stepping C1: the C1 top's run list at its first clock period on the patched lane, with the model's drop
# precedence. Each run prints how many checked descriptors selected an entry with drop and remark set.
BENCH_C1_DESIGN := designs/fernleaf_pol_c1.json
BENCH_C1_OUT := $(BENCH_OUT)/c1
BENCH_C1_LANE := build/c1/rtl/fp_packer_lane.sv
BENCH_C1_SIM = $(BENCH_SIM) $(call bench_define,FP_STEPPING_C1)
bench_c1_runs = python3 scripts/bench_periods.py --design $(1) --sim "$(2)" \
    --random-start '$(call bench_random_start,{seed},$(BENCH_DUT))' --top $(BENCH_TOP) --cells $(BENCH_CELLS) \
    --jobs $(BENCH_JOBS) --seed-offsets 0 --periods "$$(python3 -c 'import json, sys; \
    print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))"

$(BENCH_C1_OUT)/rtl.f: $(BENCH_C1_DESIGN) mk/bench.mk
	@mkdir -p $(@D)
	{ echo models/fakeregfile_128x64.v; \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $<; \
	} > $@
	@grep -qx '$(BENCH_C1_LANE)' $@ || { echo "$@ does not name $(BENCH_C1_LANE)"; exit 1; }

bench-c1: $(BENCH_C1_OUT)/rtl.f $(BENCH_C1_LANE) scripts/bench_periods.py
	@rm -rf $(BENCH_C1_OUT)/runs
	@status=0; \
	$(call bench_c1_runs,$(BENCH_C1_DESIGN),$(BENCH_C1_SIM)) --files $< --out $(BENCH_C1_OUT)/runs || status=$$?; \
	while read -r verdict name rest; do \
	    count=$$(grep -m 1 '^c1 both-flag descriptors ' $(BENCH_C1_OUT)/runs/$$name.log || true); \
	    if [ -z "$$count" ]; then echo "$$name: no count line"; status=1; else echo "$$name: $$count, $$verdict"; fi; \
	done < $(BENCH_C1_OUT)/runs/summary.txt; \
	exit $$status

# Faulty cases, each on one run, which must fail: the C1 bench on the released lane and the released bench on
# the C1 lane, whose first wrong word may differ from the expected one only in the remark flag (bit 20), the
# class after remarking (27:24) and the CRC (79:64); and the C1 bench with a class table drawn without drop
# flags, which must miss the both-flag goal.
BENCH_C1_BAD := $(BENCH_C1_OUT)/bad
BENCH_C1_NO_DROP := s/4 \* c + k, \$$urandom);/4 * c + k, $$urandom \& -2);/
bench_c1_word_bits = python3 -c 'import re, sys; \
    found = re.search(r"^BENCH FAIL: pipe \d edge \d+: extension words ([0-9a-f]{32}), expected ([0-9a-f]{32})", \
        open(sys.argv[1]).read(), re.M); \
    diff = int(found[1], 16) ^ int(found[2], 16) if found else 0; \
    bits = [b for b in range(128) if diff >> b & 1]; \
    print("differing bits", " ".join(map(str, bits)) or "none"); \
    sys.exit(0 if 20 in bits and set(bits) <= {20, 24, 25, 26, 27, *range(64, 80)} else 1)' $(1)

$(BENCH_C1_BAD)/no_drop/fernleaf_pol_tb.sv: tb/fernleaf_pol_tb.sv mk/bench.mk
	@mkdir -p $(@D)
	sed '$(BENCH_C1_NO_DROP)' $< > $@
	@[ "$$(diff $< $@ | grep -c '^>')" -eq 1 ] || { echo "$@ does not hold the faulty line"; exit 1; }

$(BENCH_C1_BAD)/no_drop/rtl.f: $(BENCH_C1_OUT)/rtl.f $(BENCH_C1_BAD)/no_drop/fernleaf_pol_tb.sv
	sed 's|^tb/fernleaf_pol_tb.sv$$|$(BENCH_C1_BAD)/no_drop/fernleaf_pol_tb.sv|' $< > $@
	@grep -qx '$(BENCH_C1_BAD)/no_drop/fernleaf_pol_tb.sv' $@ || { echo "$@ does not name the faulty copy"; exit 1; }

bench-c1-bad: $(BENCH_OUT)/rtl.f $(BENCH_C1_OUT)/rtl.f $(BENCH_C1_LANE) $(BENCH_C1_BAD)/no_drop/rtl.f \
    scripts/bench_periods.py
	@rm -rf $(BENCH_C1_BAD)/runs
	@wrong=0; \
	for case in released_lane c1_lane no_drop; do \
	    case $$case in \
	        released_lane) design=$(BENCH_DESIGN); files=$(BENCH_OUT)/rtl.f; sim='$(BENCH_C1_SIM)'; run=workload.1;; \
	        c1_lane) design=$(BENCH_C1_DESIGN); files=$(BENCH_C1_OUT)/rtl.f; sim='$(BENCH_SIM)'; run=workload.1;; \
	        no_drop) design=$(BENCH_C1_DESIGN); files=$(BENCH_C1_BAD)/no_drop/rtl.f; sim='$(BENCH_C1_SIM)'; run=hazard.2;; \
	    esac; \
	    out=$(BENCH_C1_BAD)/runs/$$case; \
	    if $(call bench_c1_runs,$$design,$$sim) --files $$files --only $$run --out $$out > /dev/null; then \
	        echo "missed, $$case: $$run passed"; wrong=$$((wrong + 1)); continue; \
	    fi; \
	    log=$$(ls $$out/$$run.*.log); \
	    echo "$$case, $$run: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-110)"; \
	    if [ $$case = no_drop ]; then \
	        grep -q '^BENCH FAIL: c1: no checked descriptor selected' $$log || { echo "    not by the both-flag goal"; wrong=$$((wrong + 1)); }; \
	        echo "    $$(grep -m 1 '^c1 both-flag descriptors ' $$log || echo 'no count line')"; \
	    else \
	        bits=$$($(call bench_c1_word_bits,$$log)) || { echo "    $$bits, outside the remark flag, class and CRC"; wrong=$$((wrong + 1)); continue; }; \
	        echo "    $$bits"; \
	    fi; \
	done; \
	[ $$wrong -eq 0 ]
