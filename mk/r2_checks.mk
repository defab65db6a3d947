# every check of the final layouts on derivative R2, which fails after all have run if any failed
.PHONY: r2-checks r2-check-inputs r2-spare-distance r2-spare-distance-bad check-r2-partitions check-r2-partitions-bad

# R2_CHECK_ROOT holds R2's levels as the checks read them: the top's final layout in fernleaf_pol, its flow runs in
# flow/fernleaf_pol and C1's partitions as make r2-partitions copies them. The top is judged by the sign-off run
# R2_TOP_SIGNOFF and the partitions by their own runs. Another root, such as one made of C1's files, takes
# R2_TOP_SIGNOFF=fernleaf_pol_c1 and, for the strip's outline, R2_OUTLINE empty.
R2_CHECK_ROOT ?= $(R2)
R2_TOP_SIGNOFF ?= fernleaf_pol_r2
R2_OUTLINE ?= r2
R2_PARTITION_CONFIG ?= signoff/fernleaf_pol_r2.toml
R2_SIGNOFF_fp_policer := build/signoff/fp_policer_c0/report.json
R2_SIGNOFF_fp_packer := build/signoff/fp_packer_c1/report.json
R2_REVISION = LAYOUT_ROOT=$(R2_CHECK_ROOT) FLOW_ROOT=$(R2_CHECK_ROOT)/flow OUTLINE=$(R2_OUTLINE) SDC_SUFFIX=_b0 \
    SIGNOFF_SUFFIX=$(R2_TOP_SIGNOFF:fernleaf_pol%=%) SIGNOFF_fp_policer=$(R2_SIGNOFF_fp_policer) \
    SIGNOFF_fp_packer=$(R2_SIGNOFF_fp_packer)
R2_CHECKS ?= check-r2-partitions check-r2-partitions-bad r2-check-floorplan r2-check-floorplan-bad \
    r2-check-layout-outline r2-check-layout-outline-bad r2-check-bump-sources r2-check-bump-sources-bad \
    r2-spare-distance r2-spare-distance-bad scan-shift-all reset-check-all check-layout-all clock-slew-all flat-timing \
    boundary-skew check-workload

r2_grade_guard = $(if $(GS),@echo "$@: R2 is built at 1.1 GHz only: run it without GRADE"; exit 1)

r2-checks:
	$(r2_grade_guard)
	@failed=""; \
	echo "r2-checks: r2-check-inputs"; \
	$(MAKE) --no-print-directory $(R2_REVISION) r2-check-inputs || failed=" r2-check-inputs"; \
	for check in $(R2_CHECKS); do \
	    echo "r2-checks: $$check"; \
	    $(MAKE) --no-print-directory $(R2_REVISION) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r2-checks: failed:$$failed"; exit 1; fi; \
	echo "r2-checks: every check passed"

# The partitions' placement, scan chains and hold lists come from A0's flow runs and their ECO cells from B0 and C0,
# since the C1 packer took spares and added no cell. The checks read one flow root and one list beside each layout,
# so the flow files are copied beside the top's flow runs and the two ECO lists are joined. The sources are no
# prerequisites, so that make never starts the strip's flow to rebuild them.
R2_PARTITION_FLOW_FILES := 5_place.odb reports/hold_cells_cts.txt reports/hold_cells_grt.txt reports/scan_chains.rpt

r2-check-inputs:
	@for part in $(PARTITIONS); do \
	    for file in $(R2_PARTITION_FLOW_FILES); do \
	        source=build/$$part/$$file; \
	        copy=$(R2_CHECK_ROOT)/flow/$$part/$$file; \
	        test -f $$source || { echo "$$source is missing"; exit 1; }; \
	        mkdir -p $$(dirname $$copy); \
	        cmp -s $$source $$copy || cp $$source $$copy; \
	    done; \
	    lists="$(B0)/$$part/reports/eco_cells.txt $(C0)/$$part/reports/eco_cells.txt"; \
	    for list in $$lists; do test -f $$list || { echo "$$list is missing"; exit 1; }; done; \
	    mkdir -p $(R2_CHECK_ROOT)/$$part/reports; \
	    cat $$lists > $(R2_CHECK_ROOT)/$$part/reports/eco_cells.txt; \
	    echo "$$part: flow files of build/$$part in $(R2_CHECK_ROOT)/flow/$$part," \
	        "$$(wc -l < $(R2_CHECK_ROOT)/$$part/reports/eco_cells.txt) ECO cells of B0 and C0"; \
	done

# The partitions are C1's, whose spares the C0 checks measured, so only the top is measured here.
r2-spare-distance:
	@$(MAKE) --no-print-directory LEVELS=fernleaf_pol SPARE_ROOT=$(R2_CHECK_ROOT) spare-distance-all

r2-spare-distance-bad:
	@$(MAKE) --no-print-directory LEVELS=fernleaf_pol SPARE_ROOT=$(R2_CHECK_ROOT) spare-distance-bad

# every partition file that R2 reads against C1's, and the views that R2's flow takes (BLOCK_BUILD in R2_ENV)
R2_BLOCK_BUILD = $(patsubst BLOCK_BUILD=%,%,$(filter BLOCK_BUILD=%,$(R2_ENV)))
# CI, which makes no whole sign-off run, leaves out the files that the partitions' runs judged (R2_PARTITION_GROUPS).
R2_PARTITION_GROUPS ?= abstracts,copies,views,signed
R2_PARTITION_CHECK = python3 scripts/check_partitions.py --config $(R2_PARTITION_CONFIG) --r2-root $(R2_CHECK_ROOT) \
    --block-build '$(R2_BLOCK_BUILD)' --groups $(R2_PARTITION_GROUPS)
R2_PARTITION_FAULTS := $(R2_CHECK_ROOT)/faults/partitions

check-r2-partitions: scripts/check_partitions.py
	@mkdir -p $(R2_CHECK_ROOT)/checks
	$(R2_PARTITION_CHECK) | tee $(R2_CHECK_ROOT)/checks/partitions.log

# a faulty case must exit with 1 and print its FAIL line
# arguments: case, options, FAIL line
define r2_partition_case
status=0; $(R2_PARTITION_CHECK) $(2) > $(R2_PARTITION_FAULTS)/$(1).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then echo "$(1): the check gave $$status, not 1"; exit 1; fi; \
grep -E '$(3)' $(R2_PARTITION_FAULTS)/$(1).log || { echo "$(1): no line $(3) in $(R2_PARTITION_FAULTS)/$(1).log"; exit 1; }; \
echo "$(1): refused, $$(grep -c '^FAIL' $(R2_PARTITION_FAULTS)/$(1).log) of $$(grep -c -E '^(PASS|FAIL)' $(R2_PARTITION_FAULTS)/$(1).log) items failed"
endef

# The faulty root links R2's top and flow runs and C1's own partition files, so that its copies differ from C1's
# only by the fault. The packer's abstract gets one byte changed in the middle, and then loses its FF view.
R2_FAULT_ROOT := $(R2_PARTITION_FAULTS)/root
R2_FAULT_LEF := $(R2_FAULT_ROOT)/fp_packer/final.lef

check-r2-partitions-bad: scripts/check_partitions.py
	@rm -rf $(R2_PARTITION_FAULTS)
	@mkdir -p $(R2_FAULT_ROOT)
	@for entry in flow fernleaf_pol; do ln -s $(abspath $(R2_CHECK_ROOT))/$$entry $(R2_FAULT_ROOT)/$$entry; done
	@for part in $(PARTITIONS); do \
	    mkdir -p $(R2_FAULT_ROOT)/$$part; \
	    for file in $(abspath $(C1))/$$part/final*; do ln -s $$file $(R2_FAULT_ROOT)/$$part/; done; \
	done
	@rm $(R2_FAULT_LEF)
	@cp $(C1)/fp_packer/final.lef $(R2_FAULT_LEF)
	@offset=$$(( $$(stat -c %s $(R2_FAULT_LEF)) / 2 )); \
	if [ "$$(dd if=$(R2_FAULT_LEF) bs=1 skip=$$offset count=1 2> /dev/null)" = x ]; then byte=y; else byte=x; fi; \
	printf %s $$byte | dd of=$(R2_FAULT_LEF) bs=1 seek=$$offset conv=notrunc 2> /dev/null; \
	[ $$(cmp -l $(C1)/fp_packer/final.lef $(R2_FAULT_LEF) | wc -l) -eq 1 ] || { echo "not one byte was changed"; exit 1; }
	@$(call r2_partition_case,packer_lef,--r2-root $(R2_FAULT_ROOT),^FAIL copies: $(R2_FAULT_LEF) sha256 [0-9a-f]{64} differs)
	@rm $(R2_FAULT_LEF) $(R2_FAULT_ROOT)/fp_packer/final_ff.lib
	@ln -s $(abspath $(C1))/fp_packer/final.lef $(R2_FAULT_LEF)
	@$(call r2_partition_case,packer_view_missing,--r2-root $(R2_FAULT_ROOT),^FAIL copies: $(R2_FAULT_ROOT)/fp_packer/final_ff.lib missing)
	@sed 's#build/signoff/fp_packer_c1/report.json#build/signoff/fp_packer_c0/report.json#' $(R2_PARTITION_CONFIG) \
	    > $(R2_PARTITION_FAULTS)/packer_run.toml
	@! cmp -s $(R2_PARTITION_CONFIG) $(R2_PARTITION_FAULTS)/packer_run.toml || { echo "no report entry was changed"; exit 1; }
	@$(call r2_partition_case,packer_run,--config $(R2_PARTITION_FAULTS)/packer_run.toml,^FAIL config: fp_packer report .* names the run fp_packer_c0)
	@$(call r2_partition_case,c0_views,--block-build $(C0),^FAIL views: $(C0)/fp_packer/final_ss.lib sha256 [0-9a-f]{64} differs)
