# gate-level checks of the routed netlists, each also run on a faulty copy
.PHONY: scan-shift reset-check scan-shift-all reset-check-all scan-shift-bad reset-check-bad

# The checks write their netlists from the routed databases as they stand, so they never start the flow.
# LAYOUT_ROOT holds the revision's layouts, the grade's ROOT for A0 and build/b0 for B0, and FLOW_ROOT the flow
# runs whose scan chains the revision keeps, ROOT for A0 and build for B0.
LAYOUT_ROOT ?= $(ROOT)
FLOW_ROOT ?= $(ROOT)
GATESIM_EXPORT = $(PNR_RUN) scripts/export_final_netlist.tcl
GATESIM_MODELS := --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --memory models/fakeregfile_128x64.v
GATESIM_SCRIPTS := scripts/gate_netlist.py scripts/export_final_netlist.tcl models/fakeregfile_128x64.v

# each level's database first, then those of the partitions that it instantiates
GATESIM_DATABASES_fp_policer := $(LAYOUT_ROOT)/fp_policer/final.odb
GATESIM_DATABASES_fp_packer := $(LAYOUT_ROOT)/fp_packer/final.odb
GATESIM_DATABASES_fernleaf_pol := $(LAYOUT_ROOT)/fernleaf_pol/final.odb $(LAYOUT_ROOT)/fp_policer/final.odb \
    $(LAYOUT_ROOT)/fp_packer/final.odb

# scan reports, each with the top's number of its first chain
# The B0 ECO leaves the scan chains as stitched in A0 and writes no scan report, so every revision is held to
# the reports of its flow runs.
GATESIM_CHAINS_fp_policer := $(FLOW_ROOT)/fp_policer/reports/scan_chains.rpt
GATESIM_CHAINS_fp_packer := $(FLOW_ROOT)/fp_packer/reports/scan_chains.rpt
GATESIM_CHAINS_fernleaf_pol := $(foreach first,0 4 8 12,$(FLOW_ROOT)/fp_policer/reports/scan_chains.rpt@$(first)) \
    $(FLOW_ROOT)/fp_packer/reports/scan_chains.rpt@16 $(FLOW_ROOT)/fernleaf_pol/reports/scan_chains.rpt

# inputs held low in the reset check, where every other input but the clocks and resets is unknown
# The policer's stamp comes from the top's registers, which leave reset first, so it is held at its reset value.
GATESIM_IDLE_fp_policer := cfg_req pipe0_vld pipe1_vld scan_en stamp
GATESIM_IDLE_fp_packer := cfg_req pipe0_vld pipe1_vld scan_en
GATESIM_IDLE_fernleaf_pol := desc0_vld desc1_vld apb_psel apb_penable scan_en

# inputs that the top ignores around its resets, unknown there in a second run
GATESIM_IGNORED_fernleaf_pol := --ignored-in-reset desc0_vld desc1_vld --ignored-in-preset apb_psel apb_penable

# outputs that must be known after reset, the controls first and then the data with a fixed idle value
GATESIM_KNOWN_fp_policer := cfg_ack cfg_err cfg_rdata out0_color out1_color
GATESIM_KNOWN_fp_packer := cfg_ack cfg_err ext0_vld ext1_vld cfg_rdata ext0_data ext1_data
GATESIM_KNOWN_fernleaf_pol := ext0_vld ext1_vld apb_pready apb_pslverr apb_prdata ext0_data ext1_data

gatesim_scan = python3 scripts/scan_shift.py $(addprefix --database ,$(GATESIM_DATABASES_$(1))) \
    $(addprefix --chains ,$(GATESIM_CHAINS_$(1))) --export '$(GATESIM_EXPORT)' $(GATESIM_MODELS) \
    --bench tb/gate/scan_shift_tb.sv --sim '$(GATESIM_RUN)'
gatesim_reset = python3 scripts/reset_check.py $(addprefix --database ,$(GATESIM_DATABASES_$(1))) \
    --idle $(GATESIM_IDLE_$(1)) $(GATESIM_IGNORED_$(1)) --known $(GATESIM_KNOWN_$(1)) \
    --export '$(GATESIM_EXPORT)' $(GATESIM_MODELS) --bench tb/gate/reset_check_tb.sv --sim '$(GATESIM_RUN)'

define gatesim_rules
scan-shift-$(1): scripts/scan_shift.py tb/gate/scan_shift_tb.sv $(GATESIM_SCRIPTS)
	@mkdir -p $(LAYOUT_ROOT)/$(1)/logs
	$$(call gatesim_scan,$(1)) --out $(LAYOUT_ROOT)/$(1)/gatesim/scan_shift | tee $(LAYOUT_ROOT)/$(1)/logs/scan_shift.log

reset-check-$(1): scripts/reset_check.py tb/gate/reset_check_tb.sv $(GATESIM_SCRIPTS)
	@mkdir -p $(LAYOUT_ROOT)/$(1)/logs
	$$(call gatesim_reset,$(1)) --out $(LAYOUT_ROOT)/$(1)/gatesim/reset_check | tee $(LAYOUT_ROOT)/$(1)/logs/reset_check.log

.PHONY: scan-shift-$(1) reset-check-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call gatesim_rules,$(level))))

# one level at a time, LEVEL=fp_policer by default, or every level
scan-shift: scan-shift-$(LEVEL)
reset-check: reset-check-$(LEVEL)
scan-shift-all: $(foreach level,$(LEVELS),scan-shift-$(level))
reset-check-all: $(foreach level,$(LEVELS),reset-check-$(level))

GATESIM_LEVEL_BUILD := $(LAYOUT_ROOT)/$(LEVEL)

# Each check must refuse its faulty copy with exit status 1. In the scan copy one flop takes the scan input of the
# flop before it, which shortens its chain by one, and in the reset copy the rst_n pin's first registers take 1.
scan-shift-bad: scripts/scan_shift.py tb/gate/scan_shift_tb.sv $(GATESIM_SCRIPTS)
	@mkdir -p $(GATESIM_LEVEL_BUILD)/logs
	status=0; $(call gatesim_scan,$(LEVEL)) --out $(GATESIM_LEVEL_BUILD)/gatesim/scan_shift_bad --skip-flop \
	    > $(GATESIM_LEVEL_BUILD)/logs/scan_shift_bad.log || status=$$?; \
	cat $(GATESIM_LEVEL_BUILD)/logs/scan_shift_bad.log; \
	if [ $$status -ne 1 ]; then echo "the scan shift check gave $$status on a chain one flop short, not 1"; exit 1; fi

reset-check-bad: scripts/reset_check.py tb/gate/reset_check_tb.sv $(GATESIM_SCRIPTS)
	@mkdir -p $(GATESIM_LEVEL_BUILD)/logs
	status=0; $(call gatesim_reset,$(LEVEL)) --out $(GATESIM_LEVEL_BUILD)/gatesim/reset_check_bad --tie-reset rst_n \
	    > $(GATESIM_LEVEL_BUILD)/logs/reset_check_bad.log || status=$$?; \
	cat $(GATESIM_LEVEL_BUILD)/logs/reset_check_bad.log; \
	if [ $$status -ne 1 ]; then echo "the reset check gave $$status with rst_n tied off, not 1"; exit 1; fi
