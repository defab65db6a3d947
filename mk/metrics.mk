# checks of the routed layouts and of the workload's figures, each also run on faulty cases
.PHONY: check-layout check-layout-all check-layout-bad check-workload check-workload-bad b0-checks

# The checks read the layouts and the bench log as they stand, so they never start the flow or a bench.
# LAYOUT_ROOT is the grade's root (ROOT: build, or build/1200 with GRADE=1200) for A0 and build/b0 for B0, and
# SIGNOFF_SUFFIX names the revision's sign-off runs (GS for A0, _b0 for B0). FLOW_ROOT holds the flow runs whose
# placement, scan reports and hold repair lists the revision keeps: ROOT for A0, and build for B0.
LAYOUT_ROOT ?= $(ROOT)
FLOW_ROOT ?= $(ROOT)
SIGNOFF_SUFFIX ?= $(GS)
export LAYOUT_ROOT FLOW_ROOT
WORKLOAD_LOG ?= build/signoff/fernleaf_pol$(SIGNOFF_SUFFIX)/bench/run.test=workload,seed=1.log
FAULT_BUILD := $(LAYOUT_ROOT)/faults

check-layout:
	@mkdir -p $(LAYOUT_ROOT)/$(LEVEL)/logs
	LEVEL=$(LEVEL) $(PNR_RUN) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_ROOT)/$(LEVEL)/logs/check_layout.log

# every level, then the chip's figures from their reports
check-layout-all:
	status=0; \
	for level in $(LEVELS); do \
	    mkdir -p $(LAYOUT_ROOT)/$$level/logs; \
	    LEVEL=$$level $(PNR_RUN) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_ROOT)/$$level/logs/check_layout.log || status=1; \
	done; \
	OVERALL=1 $(PNR_RUN) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_ROOT)/fernleaf_pol/logs/check_layout_overall.log || status=1; \
	exit $$status

check-workload:
	@mkdir -p $(LAYOUT_ROOT)/fernleaf_pol/reports
	python3 scripts/check_workload.py '$(WORKLOAD_LOG)' --report $(LAYOUT_ROOT)/fernleaf_pol/reports/workload.rpt

# a checker on a faulty case must exit with 1 and fail every check named
# arguments: case, command, checks
define expect_failure
status=0; $(2) > $(FAULT_BUILD)/$(1).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then echo "$(1): the checker gave $$status, not 1"; exit 1; fi; \
for name in $(3); do \
    grep -q "^FAIL $$name:" $(FAULT_BUILD)/$(1).log || { echo "$(1): no FAIL $$name in $(FAULT_BUILD)/$(1).log"; exit 1; }; \
done; \
echo "$(1): refused, $$(grep -c '^FAIL' $(FAULT_BUILD)/$(1).log) checks failed"
endef

# a faulty copy of a level's routed layout, or of the database given
# arguments: case, level, faults, database
define layout_fault
LAYOUT=$(or $(4),$(LAYOUT_ROOT)/$(2)/final.odb) FAULT='$(3)' OUT=$(FAULT_BUILD)/$(1).odb $(PNR_RUN) tests/cases/layout_faults.tcl \
    > $(FAULT_BUILD)/$(1)_fault.log 2>&1 || { echo "$(1): no faulty layout, see $(FAULT_BUILD)/$(1)_fault.log"; exit 1; }
endef

# arguments: case, level, faults, checks
define layout_case
$(call layout_fault,$(1),$(2),$(3)); \
$(call expect_failure,$(1),LEVEL=$(2) LAYOUT=$(FAULT_BUILD)/$(1).odb REPORT=$(FAULT_BUILD)/$(1).rpt $(PNR_RUN) scripts/check_layout.tcl,$(4))
endef

# a faulty copy of a level's placement, which every revision keeps from its flow runs, checked with the level's layout
# arguments: case, level, faults
define placement_case
$(call layout_fault,$(1),$(2),$(3),$(FLOW_ROOT)/$(2)/5_place.odb); \
$(call expect_failure,$(1),LEVEL=$(2) PLACEMENT=$(FAULT_BUILD)/$(1).odb REPORT=$(FAULT_BUILD)/$(1).rpt $(PNR_RUN) scripts/check_layout.tcl,utilization)
endef

check-layout-bad:
	@mkdir -p $(FAULT_BUILD)
	@rm -f $(FAULT_BUILD)/*.odb $(FAULT_BUILD)/*_cells.txt
	@$(call expect_failure,missing,LEVEL=fp_packer LAYOUT=$(FAULT_BUILD)/missing.odb REPORT=$(FAULT_BUILD)/missing.rpt \
	    $(PNR_RUN) scripts/check_layout.tcl,inputs)
ifeq ($(GS),)
	@$(call placement_case,utilization,fp_packer,utilization)
	@$(call placement_case,utilization_edge,fp_packer,utilization_edge)
else
# Another grade keeps the 1.1 GHz outline and its utilization has no target, so its placement is refused when it
# cannot be read, holds another level, or has another core than the layout.
	@$(call expect_failure,placement_missing,LEVEL=fp_packer PLACEMENT=$(FAULT_BUILD)/placement_missing.odb \
	    REPORT=$(FAULT_BUILD)/placement_missing.rpt $(PNR_RUN) scripts/check_layout.tcl,utilization)
	@$(call expect_failure,placement_level,LEVEL=fp_packer PLACEMENT=$(FLOW_ROOT)/fp_policer/5_place.odb \
	    REPORT=$(FAULT_BUILD)/placement_level.rpt $(PNR_RUN) scripts/check_layout.tcl,utilization)
	@$(call placement_case,placement_core,fp_packer,core)
endif
	@$(call layout_case,slvt,fp_packer,slvt,slvt)
# buffers that a later ECO named otherwise and listed, which hold repair's names would not show, and a list
# that is missing
	@$(call layout_fault,hold,fp_packer,hold)
	@$(call expect_failure,hold,LEVEL=fp_packer LAYOUT=$(FAULT_BUILD)/hold.odb HOLD_LISTS=$(FAULT_BUILD)/hold_cells.txt \
	    REPORT=$(FAULT_BUILD)/hold.rpt $(PNR_RUN) scripts/check_layout.tcl,hold_buffers)
	@rm -f $(FAULT_BUILD)/hold_list_missing.txt
	@$(call expect_failure,hold_list,LEVEL=fp_packer HOLD_LISTS=$(FAULT_BUILD)/hold_list_missing.txt \
	    REPORT=$(FAULT_BUILD)/hold_list.rpt $(PNR_RUN) scripts/check_layout.tcl,hold_buffers)
	@$(call layout_case,pin_side,fp_packer,pin_side,pin_sides)
	@$(call layout_case,channel,fernleaf_pol,channel,channels)
	@$(call layout_case,aspect,fernleaf_pol,aspect,aspect bands)
	@$(call layout_case,pin_plan,fernleaf_pol,pin_plan,pin_plan pin_sides)
# the chip's figures from a policer with too many SLVT cells and hold buffers, whose layout has changed
# since its report, a packer of another outline than the top places, and the top as it stands
	@$(call layout_fault,chip_policer,fp_policer,slvt hold)
	@$(call layout_fault,chip_packer,fp_packer,aspect)
	@LEVEL=fp_policer LAYOUT=$(FAULT_BUILD)/chip_policer.odb HOLD_LISTS=$(FAULT_BUILD)/chip_policer_cells.txt \
	    REPORT=$(FAULT_BUILD)/chip_policer.rpt $(PNR_RUN) scripts/check_layout.tcl > $(FAULT_BUILD)/chip_policer.log 2>&1 || true
	@LEVEL=fp_packer LAYOUT=$(FAULT_BUILD)/chip_packer.odb REPORT=$(FAULT_BUILD)/chip_packer.rpt \
	    $(PNR_RUN) scripts/check_layout.tcl > $(FAULT_BUILD)/chip_packer.log 2>&1 || true
	@LEVEL=fernleaf_pol REPORT=$(FAULT_BUILD)/chip_top.rpt \
	    $(PNR_RUN) scripts/check_layout.tcl > $(FAULT_BUILD)/chip_top.log 2>&1 || true
	@touch -d 2000-01-01 $(FAULT_BUILD)/chip_policer.odb
	@$(call expect_failure,chip,OVERALL=1 REPORT=$(FAULT_BUILD)/chip.rpt \
	    LEVEL_REPORTS='fp_policer=$(FAULT_BUILD)/chip_policer.rpt fp_packer=$(FAULT_BUILD)/chip_packer.rpt fernleaf_pol=$(FAULT_BUILD)/chip_top.rpt' \
	    $(PNR_RUN) scripts/check_layout.tcl,fresh level outline_match slvt hold_buffers)
	@rm -f $(FAULT_BUILD)/*.odb $(FAULT_BUILD)/*_cells.txt

# faulty copies of the workload's log
check-workload-bad:
	@mkdir -p $(FAULT_BUILD)
	@test -f '$(WORKLOAD_LOG)' || { echo "$(WORKLOAD_LOG) is missing"; exit 1; }
	@sed 's/^FIGURE latency_cycles .*/FIGURE latency_cycles 18/' '$(WORKLOAD_LOG)' > $(FAULT_BUILD)/workload_latency.txt
	@sed 's/^FIGURE throughput_pct .*/FIGURE throughput_pct 99/' '$(WORKLOAD_LOG)' > $(FAULT_BUILD)/workload_throughput.txt
	@sed '/^FIGURE latency_cycles /d' '$(WORKLOAD_LOG)' > $(FAULT_BUILD)/workload_no_latency.txt
	@sed 's/^BENCH PASS$$/BENCH FAIL/' '$(WORKLOAD_LOG)' > $(FAULT_BUILD)/workload_failed.txt
	@$(call expect_failure,workload_latency,python3 scripts/check_workload.py $(FAULT_BUILD)/workload_latency.txt,latency)
	@$(call expect_failure,workload_throughput,python3 scripts/check_workload.py $(FAULT_BUILD)/workload_throughput.txt,throughput)
	@$(call expect_failure,workload_no_latency,python3 scripts/check_workload.py $(FAULT_BUILD)/workload_no_latency.txt,latency)
	@$(call expect_failure,workload_failed,python3 scripts/check_workload.py $(FAULT_BUILD)/workload_failed.txt,verdict)
	@$(call expect_failure,workload_missing,python3 scripts/check_workload.py $(FAULT_BUILD)/workload_missing.txt,inputs)

# every check of the final layouts on the B0 layouts, which fails after all have run if any failed
B0_REVISION := LAYOUT_ROOT=build/b0 FLOW_ROOT=build SDC_SUFFIX=_b0 SIGNOFF_SUFFIX=_b0
# Flat timing compares with the whole sign-off runs, which CI does not make, so CI leaves it out.
B0_CHECKS ?= check-b0-constraints scan-shift-all reset-check-all check-layout-all clock-slew-all flat-timing boundary-skew check-workload

# B0 is a revision of the 1.1 GHz grade only, and another grade's 10 ps and 100 ps bind in its sign-off itself.
b0_grade_guard = $(if $(GS),@echo "$@: B0 is a revision of the 1.1 GHz grade only: run it without GRADE"; exit 1)

b0-checks:
	$(b0_grade_guard)
	@failed=""; \
	for check in $(B0_CHECKS); do \
	    echo "b0-checks: $$check"; \
	    $(MAKE) --no-print-directory $(B0_REVISION) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "b0-checks: failed:$$failed"; exit 1; fi; \
	echo "b0-checks: every check passed"

# B0's hold uncertainty and transition limits in every mode file, and A0's files refused by the same check
.PHONY: check-b0-constraints check-b0-constraints-bad
B0_CONSTRAINT_BUILD := build/b0/constraints
BLOCK_LIBS_fernleaf_pol = $(foreach part,$(PARTITIONS),build/b0/$(part)/final_ss.lib)
define b0_constraint_session
LEVEL=$(1) LAYOUT=build/b0/$(1)/final.odb SDC=$(2) REPORT=$(B0_CONSTRAINT_BUILD)/$(3).rpt BLOCK_LIBS='$(BLOCK_LIBS_$(1))' \
    $(PNR_RUN) scripts/b0_constraints.tcl > $(B0_CONSTRAINT_BUILD)/$(3).log 2>&1
endef

check-b0-constraints:
	$(b0_grade_guard)
	@mkdir -p $(B0_CONSTRAINT_BUILD)
	@status=0; \
	for level in $(LEVELS); do \
	    for mode in "" _func _shift; do \
	        name=$${level}_b0$$mode; \
	        $(call b0_constraint_session,$$level,constraints/$$name.sdc,$$name) || status=1; \
	        grep -E '^(FAIL|Error)|hold uncertainty|max transition' $(B0_CONSTRAINT_BUILD)/$$name.log || { echo "$$name: no figures"; status=1; }; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "B0 constraints fail"; exit 1; fi; \
	echo "B0 constraints pass"

check-b0-constraints-bad:
	$(b0_grade_guard)
	@mkdir -p $(B0_CONSTRAINT_BUILD)
	@for level in $(LEVELS); do \
	    status=0; \
	    $(call b0_constraint_session,$$level,constraints/$${level}_func.sdc,$${level}_a0_func) || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "$$level: the A0 constraints gave $$status, not 1"; exit 1; fi; \
	    grep -q "^FAIL.*hold uncertainty of clk is 5.0 ps" $(B0_CONSTRAINT_BUILD)/$${level}_a0_func.log || \
	        { echo "$$level: the A0 hold uncertainty was not found"; exit 1; }; \
	    grep -q "^FAIL.*maximum transition 150.0 ps" $(B0_CONSTRAINT_BUILD)/$${level}_a0_func.log || \
	        { echo "$$level: the A0 transition limit was not found"; exit 1; }; \
	    echo "$$level: A0 constraints refused"; \
	done

# every check of the final layouts on the C0 layouts, with the spare distance of each level
C0_REVISION := LAYOUT_ROOT=build/c0 FLOW_ROOT=build BASE_ROOT=build/b0 SDC_SUFFIX=_b0 SIGNOFF_SUFFIX=_c0
C0_CHECKS ?= spare-distance-all scan-shift-all reset-check-all check-layout-all clock-slew-all flat-timing boundary-skew \
    check-workload

c0-checks:
	$(b0_grade_guard)
	@failed=""; \
	for check in $(C0_CHECKS); do \
	    echo "c0-checks: $$check"; \
	    $(MAKE) --no-print-directory $(C0_REVISION) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "c0-checks: failed:$$failed"; exit 1; fi; \
	echo "c0-checks: every check passed"

# every standard cell within 20 um of a complete spare cluster, and a layout with one cluster taken out refused
.PHONY: c0-checks spare-distance-all spare-distance-bad
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_ROOT ?= build/c0

spare-distance-all:
	@status=0; \
	for level in $(LEVELS); do \
	    mkdir -p $(SPARE_ROOT)/$$level/reports; \
	    echo "$$level:"; \
	    python3 scripts/spare_distance.py $(SPARE_ROOT)/$$level/final.def $(SPARE_LEFS) \
	        --report $(SPARE_ROOT)/$$level/reports/spare_distance.rpt || status=1; \
	done; \
	exit $$status

# pictures of the spare clusters of each C0 level and of the spares that C1 takes into use in the packer
.PHONY: spare-maps
SPARE_MAP_LEFS := $(SPARE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
spare-maps:
	@for level in $(LEVELS); do \
	    width=1200; [ $$level = fernleaf_pol ] && width=2400; \
	    $(PYTHON_EXE) scripts/spare_map.py build/c0/$$level/final.def $(SPARE_MAP_LEFS) \
	        $(wildcard build/c0/fernleaf_pol/blocks/*.lef) --width $$width --out doc/images/$${level}_spares_c0.png || exit 1; \
	done
	@$(PYTHON_EXE) scripts/spare_map.py build/c1/fp_packer/final.def $(SPARE_MAP_LEFS) \
	    --used build/c1/fp_packer/reports/spare_eco.rpt --out doc/images/fp_packer_spares_c1.png

# The cluster taken out is the one whose cells would lie farthest from the next cluster without it.
spare-distance-bad:
	@mkdir -p $(SPARE_ROOT)/faults
	@for level in $(LEVELS); do \
	    python3 scripts/spare_distance.py $(SPARE_ROOT)/$$level/final.def $(SPARE_LEFS) \
	        --report $(SPARE_ROOT)/faults/$$level.spare_distance.rpt > /dev/null || { echo "$$level: the layout fails already"; exit 1; }; \
	    cluster=$$(awk '$$1 == "cluster" {print $$(NF - 3), $$2}' $(SPARE_ROOT)/faults/$$level.spare_distance.rpt | sort -n -r | awk '{print $$2; exit}'); \
	    [ -n "$$cluster" ] || { echo "$$level: no cluster in the report"; exit 1; }; \
	    awk -v prefix="- spare_$${cluster}_" 'index($$0, prefix) == 5 {skip = 1} !skip {print} /;/ {skip = 0}' \
	        $(SPARE_ROOT)/$$level/final.def > $(SPARE_ROOT)/faults/$$level.def; \
	    removed=$$(( $$(wc -l < $(SPARE_ROOT)/$$level/final.def) - $$(wc -l < $(SPARE_ROOT)/faults/$$level.def) )); \
	    [ $$removed -gt 0 ] || { echo "$$level: cluster $$cluster was not taken out"; exit 1; }; \
	    status=0; python3 scripts/spare_distance.py $(SPARE_ROOT)/faults/$$level.def $(SPARE_LEFS) \
	        > $(SPARE_ROOT)/faults/$$level.spare_distance.log 2>&1 || status=$$?; \
	    cat $(SPARE_ROOT)/faults/$$level.spare_distance.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL spare distance: [0-9.]* um" $(SPARE_ROOT)/faults/$$level.spare_distance.log; then \
	        echo "$$level: the layout without cluster $$cluster was not refused"; exit 1; fi; \
	    echo "$$level: cluster $$cluster taken out ($$removed lines), refused"; \
	done
