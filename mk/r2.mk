# Derivative R2: C1's design in the two-row outline of about 3:2. The partitions are C1's (the C0 policer, the C1
# packer), read from build/c1 as they stand; only the top is implemented again, from C0's netlist, with the strip's
# stages and OUTLINE=r2 settings, against the B0 constraints that C1 keeps. Its routed, filled layout lies in
# build/r2/flow/fernleaf_pol; the spares of the C0 plan and a repair round then give build/r2/fernleaf_pol.
R2 := build/r2
R2_FLOW := $(R2)/flow/fernleaf_pol
R2_TOP := $(R2)/fernleaf_pol
R2_SDC := constraints/fernleaf_pol_b0.sdc
R2_ENV := LEVEL=fernleaf_pol OUTLINE=r2 SDC=$(R2_SDC) SDC_SUFFIX=_b0 BLOCK_BUILD=$(C1) BLOCK_VIEW=final
R2_SDC_SOURCES := $(R2_SDC) constraints/fernleaf_pol.sdc constraints/fernleaf_pol_b0_func.sdc $(SDC_COMMON)
R2_SETTINGS := flow/settings/fernleaf_pol.tcl flow/settings/fernleaf_pol_r2.tcl
# what every stage reads of the partitions: C1's abstracts, views and streams
R2_BLOCKS = $(R2_FLOW)/blocks/fp_policer.lef $(R2_FLOW)/blocks/fp_packer.lef \
    $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(C1)/$(part)/final_$(corner).lib \
    $(C1)/$(part)/final_$(corner)_ports.tcl) $(C1)/$(part)/final.gds)
R2_TOP_BLOCKS = $(R2_TOP)/blocks/fp_policer.lef $(R2_TOP)/blocks/fp_packer.lef $(filter-out %.lef,$(R2_BLOCKS))

.PHONY: r2 r2-place r2-grt r2-route

# C0's netlist of the top and C1's routed abstracts of the partitions, copied where the R2 sessions read them
$(R2_FLOW)/1_synth.v: build/fernleaf_pol/1_synth.v
	@mkdir -p $(@D)/logs
	cp $< $@

$(R2_FLOW)/blocks/%.lef: $(C1)/fernleaf_pol/blocks/%.lef
	@mkdir -p $(@D)
	cp $< $@

$(R2_TOP)/blocks/%.lef: $(C1)/fernleaf_pol/blocks/%.lef
	@mkdir -p $(@D)
	cp $< $@

# one stage of the top: its stamp over its inputs, then its session
# arguments: stage database, stamp name, database before, scripts
define r2_stage
$(R2_FLOW)/.$(2).sha: $(3) $(FLOW_COMMON) $(4) $(R2_SETTINGS) $(R2_SDC_SOURCES) $$(R2_BLOCKS) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(R2_FLOW)/$(1).odb: $(R2_FLOW)/.$(2).sha
	@mkdir -p $(R2_FLOW)/logs
	$(R2_ENV) BUILD=$(R2_FLOW) $$(PNR_RUN) $(firstword $(4)) 2>&1 | tee $(R2_FLOW)/logs/$(1).log
	@$$(call check_log,$(R2_FLOW)/logs/$(1).log)
endef

$(eval $(call r2_stage,2_floorplan,floorplan,$(R2_FLOW)/1_synth.v,$(FLOW_floorplan)))
$(eval $(call r2_stage,3_pdn,pdn,$(R2_FLOW)/2_floorplan.odb,$(FLOW_pdn)))
$(eval $(call r2_stage,4_gpl,gpl,$(R2_FLOW)/3_pdn.odb,$(FLOW_gpl)))
$(eval $(call r2_stage,5_place,place,$(R2_FLOW)/4_gpl.odb,$(FLOW_place)))
$(eval $(call r2_stage,6_cts,cts,$(R2_FLOW)/5_place.odb,$(FLOW_cts) constraints/fernleaf_pol_b0_func.sdc /opt/signoff/sdc.tcl))
$(eval $(call r2_stage,7_grt,grt,$(R2_FLOW)/6_cts.odb,$(FLOW_grt)))
$(eval $(call r2_stage,8_drt,drt,$(R2_FLOW)/7_grt.odb,$(FLOW_drt)))
$(eval $(call r2_stage,final,final,$(R2_FLOW)/8_drt.odb,$(FLOW_final)))

$(R2_FLOW)/final.spef $(R2_FLOW)/final.def $(R2_FLOW)/5_place.def $(R2_FLOW)/7_grt.def: $(R2_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the R2 flow"; exit 1; }

# spares by the C0 plan on the routed top, then one repair round of hold and slew cells named r2_*
$(R2_TOP)/.spares.sha: $(R2_FLOW)/final.odb $(R2_FLOW)/final.spef $(FLOW_COMMON) $(FLOW_spares) $(R2_SETTINGS) \
    $(R2_SDC_SOURCES) $(R2_TOP_BLOCKS) FORCE
	$(call write_stamp,'$(TOOL_VERSIONS)')

$(R2_TOP)/spares.odb: $(R2_TOP)/.spares.sha
	@mkdir -p $(R2_TOP)/logs
	$(R2_ENV) BUILD=$(R2_TOP) START=$(R2_FLOW) $(PNR_RUN) flow/spares.tcl 2>&1 | tee $(R2_TOP)/logs/spares.log
	@$(call check_log,$(R2_TOP)/logs/spares.log)

$(R2_TOP)/spares.spef $(R2_TOP)/spares.def: $(R2_TOP)/spares.odb
	@test -f $@ || { echo "$@ was not written by the spare stage of R2"; exit 1; }

$(R2_TOP)/.eco.sha: $(R2_TOP)/spares.odb $(R2_TOP)/spares.spef $(FLOW_COMMON) $(FLOW_eco) flow/column_blockages.tcl \
    $(R2_SETTINGS) $(R2_SDC_SOURCES) $(R2_TOP_BLOCKS) FORCE
	$(call write_stamp,'$(TOOL_VERSIONS)')

$(R2_TOP)/8_drt.odb: $(R2_TOP)/.eco.sha
	$(R2_ENV) BUILD=$(R2_TOP) START=$(R2_TOP) START_DB=$(R2_TOP)/spares.odb START_SPEF=$(R2_TOP)/spares.spef \
	    ECO_CELL_PREFIX=r2_ $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(R2_TOP)/logs/eco.log
	@$(call check_log,$(R2_TOP)/logs/eco.log)

$(R2_TOP)/final.odb: $(R2_TOP)/8_drt.odb $(FLOW_COMMON) $(FLOW_final) $(R2_TOP_BLOCKS)
	$(R2_ENV) BUILD=$(R2_TOP) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(R2_TOP)/logs/9_final.log
	@$(call check_log,$(R2_TOP)/logs/9_final.log)

$(R2_TOP)/final.gds $(R2_TOP)/final.def $(R2_TOP)/final.lef $(R2_TOP)/final.spef: $(R2_TOP)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage of R2"; exit 1; }

$(R2_TOP)/final_%.lib: $(R2_TOP)/final.odb $(R2_TOP)/final.spef
	$(R2_ENV) BUILD=$(R2_TOP) CORNER=$(shell echo $* | tr a-z A-Z) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(R2_TOP)/logs/final_view_$*.log
	@$(call check_log,$(R2_TOP)/logs/final_view_$*.log)

# the stages that judge the floorplan, then the whole top
r2-place: $(R2_FLOW)/5_place.odb
r2-grt: $(R2_FLOW)/7_grt.odb
r2-route: $(R2_FLOW)/final.odb
r2: $(R2_TOP)/final.gds $(R2_TOP)/final.def $(foreach corner,ss tt ff,$(R2_TOP)/final_$(corner).lib)

# C1's partition files, copied under build/r2 so that the checks of the final layouts find every level of R2 in one
# root. The rules are written out file by file, since a pattern would lose to build/%.def on a clean tree, where
# C1's files do not exist yet.
R2_PARTITION_NAMES := $(foreach view,odb def gds lef spef,final.$(view)) \
    $(foreach corner,ss tt ff,final_$(corner).lib final_$(corner)_ports.tcl)
R2_PARTITION_FILES := $(foreach part,$(PARTITIONS),$(foreach name,$(R2_PARTITION_NAMES),$(R2)/$(part)/$(name)))
define r2_partition_copy
$(R2)/$(1)/$(2): $(C1)/$(1)/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach part,$(PARTITIONS),$(foreach name,$(R2_PARTITION_NAMES),$(eval $(call r2_partition_copy,$(part),$(name)))))

r2-partitions: $(R2_PARTITION_FILES)
.PHONY: r2-partitions

# the feed points under the bumps of R2's own grid, written into its configuration and checked against the final DEF,
# with one moved feed point refused
R2_CONFIG := signoff/fernleaf_pol_r2.toml
.PHONY: r2-bump-sources r2-check-bump-sources r2-check-bump-sources-bad r2-pictures
r2-bump-sources: $(R2_TOP)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $(R2_CONFIG)

R2_CHECK_CONFIG ?= $(R2_CONFIG)
r2-check-bump-sources:
	@mkdir -p $(R2)/checks
	cp $(R2_CHECK_CONFIG) $(R2)/checks/bump_sources.toml
	python3 scripts/bump_sources.py $(R2_TOP)/final.def $(R2)/checks/bump_sources.toml
	@cmp -s $(R2_CHECK_CONFIG) $(R2)/checks/bump_sources.toml || \
	    { echo "$(R2_CHECK_CONFIG): feed points differ from the final layout, run make r2-bump-sources"; exit 1; }

r2-check-bump-sources-bad:
	@mkdir -p $(R2)/faults
	sed '0,/\["M9", [0-9.]*,/s//["M9", 1.000,/' $(R2_CONFIG) > $(R2)/faults/bump_sources.toml
	@! cmp -s $(R2_CONFIG) $(R2)/faults/bump_sources.toml || { echo "no feed point was moved"; exit 1; }
	status=0; $(MAKE) --no-print-directory r2-check-bump-sources R2_CHECK_CONFIG=$(R2)/faults/bump_sources.toml \
	    > $(R2)/faults/bump_sources.log 2>&1 || status=$$?; \
	grep -q "feed points differ" $(R2)/faults/bump_sources.log || { echo "the moved feed point was not found"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a moved feed point"; exit 1; fi; \
	echo "moved feed point: refused"

# the placed and routed layout and the congestion after global route, drawn by the open layout viewer, and the
# top's spare clusters
r2_picture = $(R2_ENV) BUILD=$(1) PICTURE_STAGE=$(2) PICTURE_SUFFIX=_r2 QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash $(3) 2>&1 | tee $(1)/logs/picture_$(2).log
r2-pictures: $(R2_FLOW)/5_place.def $(R2_FLOW)/7_grt.def $(R2_TOP)/final.def flow/picture.tcl flow/congestion_picture.tcl
	$(call r2_picture,$(R2_FLOW),5_place,flow/picture.tcl)
	$(call r2_picture,$(R2_FLOW),7_grt,flow/congestion_picture.tcl)
	$(call r2_picture,$(R2_TOP),final,flow/picture.tcl)
	$(PYTHON_EXE) scripts/spare_map.py $(R2_TOP)/final.def $(SPARE_MAP_LEFS) $(R2_TOP)/blocks/fp_policer.lef \
	    $(R2_TOP)/blocks/fp_packer.lef --width 1800 --out doc/images/fernleaf_pol_spares_r2.png
