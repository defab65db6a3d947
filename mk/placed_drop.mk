# the top's static drop on a placed floorplan, before the clock tree
.PHONY: placed-drop placed-drop-strip placed-drop-r2 placed-drop-bad

# Like the checks of the final layouts, these read the databases as they stand and never start the flow, so no
# database or DEF is a prerequisite.
PLACED_DROP_DIR ?= build/placed_drop
PLACED_DROP_FAULTS = $(PLACED_DROP_DIR)/faults

# the grade's strip unless the variables name another placed top
PLACED_DROP_DB ?= $(ROOT)/fernleaf_pol/5_place.odb
PLACED_DROP_CONFIG ?= signoff/fernleaf_pol$(GS).toml
PLACED_DROP_TOP_REPORT ?= build/signoff/fernleaf_pol$(GS)/report.json
PLACED_DROP_PARTITION_REPORTS ?= fp_policer build/signoff/fp_policer$(GS)/report.json \
    fp_packer build/signoff/fp_packer$(GS)/report.json
PLACED_DROP_VIEWS ?= $(ROOT)/fp_policer/final_tt.lib $(ROOT)/fp_packer/final_tt.lib
PLACED_DROP_SDC ?= constraints/fernleaf_pol$(GS)_func.sdc
PLACED_DROP_REPORT ?= $(PLACED_DROP_DIR)/placed_drop.rpt

# arguments: database, configuration, top's report, partitions' reports, views, constraints, report
placed_drop_env = DATABASE=$(strip $(1)) CONFIG=$(strip $(2)) TOP_REPORT=$(strip $(3)) PARTITION_REPORTS='$(strip $(4))' \
    VIEWS='$(strip $(5))' SDC=$(strip $(6)) REPORT=$(strip $(7))

define placed_drop
@mkdir -p $(dir $(strip $(7)))
$(call placed_drop_env,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) $(PNR_RUN) scripts/placed_drop.tcl 2>&1 \
    | tee $(basename $(strip $(7))).log
endef

placed-drop:
	$(call placed_drop,$(PLACED_DROP_DB),$(PLACED_DROP_CONFIG),$(PLACED_DROP_TOP_REPORT),$(PLACED_DROP_PARTITION_REPORTS),\
	    $(PLACED_DROP_VIEWS),$(PLACED_DROP_SDC),$(PLACED_DROP_REPORT))

# A0's placed top, whose grid the strip's final layout keeps, with the strip's feed points
STRIP_DROP_REPORTS := fp_policer build/signoff/fp_policer/report.json fp_packer build/signoff/fp_packer/report.json
STRIP_DROP_VIEWS := build/fp_policer/final_tt.lib build/fp_packer/final_tt.lib
placed-drop-strip:
	$(call placed_drop,build/fernleaf_pol/5_place.odb,signoff/fernleaf_pol.toml,build/signoff/fernleaf_pol/report.json,\
	    $(STRIP_DROP_REPORTS),$(STRIP_DROP_VIEWS),constraints/fernleaf_pol_func.sdc,$(PLACED_DROP_DIR)/strip.rpt)

# R2's placed top, whose feed points are written from its placed DEF into a copy of the strip's configuration.
# The top's own power is C1's, since R2 carries C1's netlist of the top, and the partitions' are those of their
# C0 and C1 runs.
R2_DROP_PLACE = $(R2_FLOW)/5_place
R2_DROP_CONFIG = $(PLACED_DROP_DIR)/r2_sources.toml
R2_DROP_REPORTS = fp_policer build/signoff/fp_policer_c0/report.json fp_packer build/signoff/fp_packer_c1/report.json
R2_DROP_VIEWS = $(C1)/fp_policer/final_tt.lib $(C1)/fp_packer/final_tt.lib
placed-drop-r2:
	@test -f $(R2_DROP_PLACE).def || { echo "FAIL sources: $(R2_DROP_PLACE).def is missing"; exit 1; }
	@mkdir -p $(PLACED_DROP_DIR)
	cp signoff/fernleaf_pol.toml $(R2_DROP_CONFIG)
	python3 scripts/bump_sources.py $(R2_DROP_PLACE).def $(R2_DROP_CONFIG)
	$(call placed_drop,$(R2_DROP_PLACE).odb,$(R2_DROP_CONFIG),build/signoff/fernleaf_pol_c1/report.json,\
	    $(R2_DROP_REPORTS),$(R2_DROP_VIEWS),constraints/fernleaf_pol_b0_func.sdc,$(PLACED_DROP_DIR)/r2.rpt)

# a faulty input must stop the estimate with status 1 and a FAIL line of the check named
# arguments: case, check, database, configuration, partitions' reports
define placed_drop_fault
status=0; \
$(call placed_drop_env,$(3),$(4),build/signoff/fernleaf_pol/report.json,$(5),$(STRIP_DROP_VIEWS),\
    constraints/fernleaf_pol_func.sdc,$(PLACED_DROP_FAULTS)/$(1).rpt) \
    $(PNR_RUN) scripts/placed_drop.tcl > $(PLACED_DROP_FAULTS)/$(1).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then echo "$(1): the estimate gave $$status, not 1"; exit 1; fi; \
grep "^FAIL $(2):" $(PLACED_DROP_FAULTS)/$(1).log || { echo "$(1): no FAIL $(2) in $(PLACED_DROP_FAULTS)/$(1).log"; exit 1; }; \
echo "$(1): refused"
endef

# The strip's configuration without its feed points, and with 1000 put before the x of every feed point, which
# moves each far east of the die; its placed top with the packer's report left out; and a database that is not one.
placed-drop-bad:
	@rm -rf $(PLACED_DROP_FAULTS)
	@mkdir -p $(PLACED_DROP_FAULTS)
	sed '/^sources\./d' signoff/fernleaf_pol.toml > $(PLACED_DROP_FAULTS)/no_sources.toml
	sed 's/\["M9", /["M9", 1000/g' signoff/fernleaf_pol.toml > $(PLACED_DROP_FAULTS)/off_die.toml
	@! grep -q '^sources\.' $(PLACED_DROP_FAULTS)/no_sources.toml || { echo "no feed point was removed"; exit 1; }
	@! cmp -s signoff/fernleaf_pol.toml $(PLACED_DROP_FAULTS)/off_die.toml || { echo "no feed point was moved"; exit 1; }
	echo "not a database" > $(PLACED_DROP_FAULTS)/damaged.odb
	@$(call placed_drop_fault,no_sources,sources,build/fernleaf_pol/5_place.odb,$(PLACED_DROP_FAULTS)/no_sources.toml,\
	    $(STRIP_DROP_REPORTS))
	@$(call placed_drop_fault,off_die,sources,build/fernleaf_pol/5_place.odb,$(PLACED_DROP_FAULTS)/off_die.toml,\
	    $(STRIP_DROP_REPORTS))
	@$(call placed_drop_fault,no_packer_report,power,build/fernleaf_pol/5_place.odb,signoff/fernleaf_pol.toml,\
	    fp_policer build/signoff/fp_policer/report.json)
	@$(call placed_drop_fault,damaged_database,inputs,$(PLACED_DROP_FAULTS)/damaged.odb,signoff/fernleaf_pol.toml,\
	    $(STRIP_DROP_REPORTS))
