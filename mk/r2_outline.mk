# the outline, channel and band checks on derivative R2, each also run on faulty floorplans
.PHONY: r2-check-floorplan r2-check-floorplan-bad r2-check-layout-outline r2-check-layout-outline-bad

# Like the other checks of the layouts, these read R2's layouts as they stand and never start its flow. R2_LAYOUT is
# the top's final database, and a placed database of the flow runs can be given instead until that is built.
R2_PLACED_DEF ?= $(R2_FLOW)/5_place.def
R2_LAYOUT ?= $(R2_TOP)/final.odb
R2_OUTLINE_CHECKS = $(R2)/checks/outline
R2_OUTLINE_FAULTS = $(R2)/faults/outline

# R2 is built at 1.1 GHz only, so the sessions run without a grade whatever GRADE says.
R2_FLOORPLAN_ENV = GRADE= OUTLINE=r2 BLOCK_BUILD=$(C1) BLOCK_VIEW=final BUILD=$(R2_FLOW)
R2_OUTLINE_NAMES := channels bands aspect
R2_FLOORPLAN_NAMES := channel bands aspect

# A layout of the flow runs has no ECO list beside it, so its hold lists are the flow's alone.
r2_layout_root = $(if $(filter $(R2_TOP)/%,$(1)),$(R2),$(R2)/flow)

# check_layout.tcl on a layout of R2, with the roots of the layout that it was made from
# arguments: layout, report, layout it was made from
define r2_layout_session
GRADE= OUTLINE=r2 LEVEL=fernleaf_pol LAYOUT=$(1) REPORT=$(2) FLOW_ROOT=$(R2)/flow LAYOUT_ROOT=$(call r2_layout_root,$(3)) \
    $(PNR_RUN) scripts/check_layout.tcl
endef

# every check named passes in a checker's log, and none of them fails
# arguments: log, checks
define expect_passes
for name in $(2); do \
    grep -q "^PASS $$name:" $(1) && ! grep -q "^FAIL $$name:" $(1) || { echo "$(1): $$name did not pass"; exit 1; }; \
done
endef

# The settings without an aspect band, in a tree of their own where the checks then run. Only the settings are
# copied, and the checks read every layout by its absolute path.
R2_NO_BAND_TREE = $(R2_OUTLINE_FAULTS)/no_aspect_band
define r2_settings_without_band
rm -rf $(R2_NO_BAND_TREE); \
mkdir -p $(R2_NO_BAND_TREE)/flow; \
cp -r flow/platform.tcl flow/settings $(R2_NO_BAND_TREE)/flow/; \
ln -s $(CURDIR)/signoff $(R2_NO_BAND_TREE)/signoff; \
for file in fernleaf_pol fernleaf_pol_r2; do \
    sed -i '/^set aspect_band /d' $(R2_NO_BAND_TREE)/flow/settings/$$file.tcl; \
    ! cmp -s flow/settings/$$file.tcl $(R2_NO_BAND_TREE)/flow/settings/$$file.tcl || \
        { echo "flow/settings/$$file.tcl sets no aspect band to take out"; exit 1; }; \
done
endef

# the floorplan check on R2's placed DEF
r2-check-floorplan:
	@mkdir -p $(R2_OUTLINE_CHECKS)
	$(R2_FLOORPLAN_ENV) tclsh scripts/check_floorplan.tcl fernleaf_pol $(R2_PLACED_DEF) | tee $(R2_OUTLINE_CHECKS)/check_floorplan.log
	@$(call expect_passes,$(R2_OUTLINE_CHECKS)/check_floorplan.log,$(R2_FLOORPLAN_NAMES))

# R2's placed DEF with the north row one 2.16 um step higher, which gives a spine of 12.96 um, with a die 40 um
# taller, and the settings without an aspect band
r2-check-floorplan-bad: FAULT_BUILD = $(R2_OUTLINE_FAULTS)
r2-check-floorplan-bad:
	@mkdir -p $(R2_OUTLINE_FAULTS)
	@test -f $(R2_PLACED_DEF) || { echo "$(R2_PLACED_DEF) is missing"; exit 1; }
	@$(R2_FLOORPLAN_ENV) tclsh scripts/check_floorplan.tcl fernleaf_pol $(R2_PLACED_DEF) > $(R2_OUTLINE_FAULTS)/floorplan_base.log 2>&1 || true
	@$(call expect_passes,$(R2_OUTLINE_FAULTS)/floorplan_base.log,$(R2_FLOORPLAN_NAMES))
	@awk -v step=2160 'NR == FNR { if ($$1 == "-" && $$3 ~ /^fp_(policer|packer)$$/ && $$6 == "(" && $$8 > top) top = $$8; next } \
	    $$1 == "-" && $$3 ~ /^fp_(policer|packer)$$/ && $$6 == "(" && $$8 == top { $$8 += step; $$0 = "    " $$0 } 1' \
	    $(R2_PLACED_DEF) $(R2_PLACED_DEF) > $(R2_OUTLINE_FAULTS)/floorplan_spine.def
	@moved=$$(diff $(R2_PLACED_DEF) $(R2_OUTLINE_FAULTS)/floorplan_spine.def | grep -c '^>' || true); \
	[ "$$moved" -gt 0 ] || { echo "floorplan_spine: no partition was moved"; exit 1; }; \
	echo "floorplan_spine: $$moved partitions moved north by 2.16 um"
	@$(call expect_failure,floorplan_spine,$(R2_FLOORPLAN_ENV) tclsh scripts/check_floorplan.tcl fernleaf_pol \
	    $(R2_OUTLINE_FAULTS)/floorplan_spine.def,channel)
	@grep '^FAIL channel: .* below .*: 12.96 um$$' $(R2_OUTLINE_FAULTS)/floorplan_spine.log || \
	    { echo "floorplan_spine: no channel of 12.96 um refused"; exit 1; }
	@awk '$$1 == "DIEAREA" && $$9 == ")" { $$8 += 40000 } 1' $(R2_PLACED_DEF) > $(R2_OUTLINE_FAULTS)/floorplan_aspect.def
	@! cmp -s $(R2_PLACED_DEF) $(R2_OUTLINE_FAULTS)/floorplan_aspect.def || { echo "floorplan_aspect: the die was not changed"; exit 1; }
	@$(call expect_failure,floorplan_aspect,$(R2_FLOORPLAN_ENV) tclsh scripts/check_floorplan.tcl fernleaf_pol \
	    $(R2_OUTLINE_FAULTS)/floorplan_aspect.def,outline aspect bands)
	@$(r2_settings_without_band)
	@$(call expect_failure,floorplan_aspect_setting,(cd $(R2_NO_BAND_TREE) && GRADE= OUTLINE=r2 BLOCK_BUILD=$(abspath $(C1)) \
	    BLOCK_VIEW=final BUILD=$(abspath $(R2_FLOW)) tclsh $(CURDIR)/scripts/check_floorplan.tcl fernleaf_pol \
	    $(abspath $(R2_PLACED_DEF))),aspect)
	@grep '^FAIL aspect: .*give no aspect band' $(R2_OUTLINE_FAULTS)/floorplan_aspect_setting.log
	@rm -f $(R2_OUTLINE_FAULTS)/*.def

# the layout check's outline, channels and bands on R2's final layout, or on the database R2_LAYOUT names
# The other checks of the layout are reported in the log and judged by the checks of R2's final layouts.
r2-check-layout-outline:
	@mkdir -p $(R2_OUTLINE_CHECKS)
	@test -f $(R2_LAYOUT) || { echo "$(R2_LAYOUT) is missing: R2_LAYOUT can name a placed database of R2"; exit 1; }
	@status=0; \
	$(call r2_layout_session,$(R2_LAYOUT),$(R2_OUTLINE_CHECKS)/check_layout.rpt,$(R2_LAYOUT)) \
	    > $(R2_OUTLINE_CHECKS)/check_layout.log 2>&1 || status=$$?; \
	grep -E '^(layout |(PASS|FAIL) (channels|bands|aspect):|[0-9]+ passed)' $(R2_OUTLINE_CHECKS)/check_layout.log || true; \
	$(call expect_passes,$(R2_OUTLINE_CHECKS)/check_layout.log,$(R2_OUTLINE_NAMES)); \
	echo "R2 outline: $(R2_OUTLINE_NAMES) pass in $(R2_OUTLINE_CHECKS)/check_layout.log, where the layout check gave status $$status"

# R2's layout with the north row one 2.16 um step higher, with a die 40 um taller, and the settings without an
# aspect band
r2-check-layout-outline-bad: FAULT_BUILD = $(R2_OUTLINE_FAULTS)
r2-check-layout-outline-bad:
	@mkdir -p $(R2_OUTLINE_FAULTS)
	@test -f $(R2_LAYOUT) || { echo "$(R2_LAYOUT) is missing: R2_LAYOUT can name a placed database of R2"; exit 1; }
	@$(call r2_layout_session,$(R2_LAYOUT),$(R2_OUTLINE_FAULTS)/layout_base.rpt,$(R2_LAYOUT)) \
	    > $(R2_OUTLINE_FAULTS)/layout_base.log 2>&1 || true
	@$(call expect_passes,$(R2_OUTLINE_FAULTS)/layout_base.log,$(R2_OUTLINE_NAMES))
	@rm -f $(R2_OUTLINE_FAULTS)/*.odb
	@$(call layout_fault,layout_spine,fernleaf_pol,spine,$(R2_LAYOUT))
	@$(call expect_failure,layout_spine,$(call r2_layout_session,$(R2_OUTLINE_FAULTS)/layout_spine.odb,$(R2_OUTLINE_FAULTS)/layout_spine.rpt,$(R2_LAYOUT)),channels)
	@grep '^FAIL channels: .* below [^,]* 12\.960[, ]' $(R2_OUTLINE_FAULTS)/layout_spine.log || \
	    { echo "layout_spine: no channel of 12.96 um refused"; exit 1; }
	@$(call layout_fault,layout_aspect,fernleaf_pol,aspect,$(R2_LAYOUT))
	@$(call expect_failure,layout_aspect,$(call r2_layout_session,$(R2_OUTLINE_FAULTS)/layout_aspect.odb,$(R2_OUTLINE_FAULTS)/layout_aspect.rpt,$(R2_LAYOUT)),aspect bands)
	@$(r2_settings_without_band)
	@$(call expect_failure,layout_aspect_setting,(cd $(R2_NO_BAND_TREE) && GRADE= OUTLINE=r2 LEVEL=fernleaf_pol \
	    LAYOUT=$(abspath $(R2_LAYOUT)) REPORT=$(abspath $(R2_OUTLINE_FAULTS))/layout_aspect_setting.rpt \
	    FLOW_ROOT=$(abspath $(R2)/flow) LAYOUT_ROOT=$(abspath $(call r2_layout_root,$(R2_LAYOUT))) \
	    $(PNR_RUN) $(CURDIR)/scripts/check_layout.tcl),aspect)
	@grep '^FAIL aspect: .*give no aspect band' $(R2_OUTLINE_FAULTS)/layout_aspect_setting.log
	@rm -f $(R2_OUTLINE_FAULTS)/*.odb
