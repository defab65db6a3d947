include tools/tools.mk
include tools/gatesim.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := fp_policer fp_packer fernleaf_pol
PARTITIONS := fp_policer fp_packer
LEVEL ?= fp_policer

# The speed grade: empty for 1.1 GHz, whose layouts lie in build, or GRADE=1200 for 1.2 GHz, whose layouts lie
# in build/1200. Each grade's constraints name it (constraints/LEVEL_1200*.sdc) and source the level's shared
# constraints, and its sign-off configurations end in _1200.
GRADE ?=
ifeq ($(GRADE),)
ROOT := build
GS :=
else ifeq ($(GRADE),1200)
ROOT := build/1200
GS := _1200
else
$(error GRADE is empty or 1200, not $(GRADE))
endif
export GRADE
BUILD = $(ROOT)/$(LEVEL)
# the constraint files that every stage of a level reads, the grade's own file first
SDC_COMMON := constraints/fp_grade.sdc
$(foreach level,fp_policer fp_packer fernleaf_pol,$(eval SDC_SOURCES_$(level) := constraints/$(level)$(GS).sdc \
    constraints/$(level).sdc $(SDC_COMMON)))
# the settings of each level, and those in which the grade differs
$(foreach level,fp_policer fp_packer fernleaf_pol,$(eval SETTINGS_$(level) := flow/settings/$(level).tcl \
    $(if $(GS),flow/settings/$(level)$(GS).tcl)))
# the grade's constraints and, at the top, its partitions' views for every layout session
$(foreach level,fp_policer fp_packer fernleaf_pol,$(eval GRADE_ENV_$(level) := SDC=constraints/$(level)$(GS).sdc \
    SDC_SUFFIX=$(GS) BLOCK_BUILD=$(ROOT)))

export THREADS

# the GDS merge runs in a Python that has the layout viewer's module
PYTHON_EXE ?= python3
export PYTHON_EXE

.PHONY: c0 c1 check-stepping-configs check-stepping-configs-bad all sram-view views route-top route-all final-views cts grt drt final synth floorplan pdn gpl place early equivalence constraints check-floorplan bump-sources check-bump-sources check-bump-sources-bad pictures b0 handoff synth-all place-all ci-flow ci signoff release clean check-grade-configs check-grade-configs-bad FORCE
all: place-all

# sources of each level
# The top parses the partitions' RTL for their ports only, and times them by their synthesized views.
RTL_fp_policer := $(sort $(wildcard rtl/fp_policer*.sv)) rtl/fp_sram_128x64.sv rtl/fp_clock_gate.sv
RTL_fp_packer := $(sort $(wildcard rtl/fp_packer*.sv)) rtl/fp_clock_gate.sv
RTL_fernleaf_pol := rtl/fernleaf_pol.sv $(sort $(wildcard rtl/fp_top_*.sv)) rtl/fp_sync.sv rtl/fp_clock_gate.sv \
    rtl/fp_policer.sv rtl/fp_packer.sv
BLACKBOXES_fernleaf_pol := fp_policer fp_packer
VIEWS_fernleaf_pol := $(ROOT)/fp_policer/1_synth.lib $(ROOT)/fp_packer/1_synth.lib
RESETS_fp_policer := rst_n
RESETS_fp_packer := rst_n
RESETS_fernleaf_pol := rst_n presetn
# the top's scan outputs are untimed until the partitions' chains are stitched
UNSTITCHED_fernleaf_pol := scan_out*

# layout scripts of each stage, and the partitions' abstracts that the top reads
FLOW_COMMON := flow/platform.tcl
FLOW_floorplan := flow/floorplan.tcl flow/taps.tcl flow/pins.tcl flow/scan_swap.tcl
FLOW_pdn := flow/pdn.tcl
FLOW_gpl := flow/gpl.tcl flow/scan_stitch.tcl
FLOW_place := flow/place.tcl flow/report_place.tcl
FLOW_cts := flow/cts.tcl flow/report_route.tcl $(TREE_HOOK)
FLOW_grt := flow/grt.tcl flow/report_route.tcl
FLOW_drt := flow/drt.tcl flow/report_route.tcl
FLOW_final := flow/final.tcl flow/port_latency.tcl flow/report_route.tcl
# The top is laid out against the partitions' routed views. BLOCK_VIEW=place takes their placed views, which
# need no routing.
BLOCK_VIEW ?= final
export BLOCK_VIEW
ifeq ($(BLOCK_VIEW),final)
# The port registers' latency of each partition sets the delay of its clock pin in the top's tree.
ABSTRACTS_fernleaf_pol := $(foreach part,$(PARTITIONS),$(ROOT)/fernleaf_pol/blocks/$(part).lef \
    $(ROOT)/$(part)/final_ss.lib $(ROOT)/$(part)/final_ff.lib $(ROOT)/$(part)/final.gds \
    $(ROOT)/$(part)/final_ss_ports.tcl $(ROOT)/$(part)/final_ff_ports.tcl)
else
ABSTRACTS_fernleaf_pol := $(foreach part,$(PARTITIONS),$(ROOT)/$(part)/$(part).lef $(ROOT)/$(part)/$(part)_place_ss.lib \
    $(ROOT)/$(part)/$(part)_place_ff.lib)
endif

SDC_MODES := flow func shift

# stage stamps
# A stamp holds the sha256 of every input of a stage and the words given, and is rewritten only when
# these change, so a stage reruns on new content and never on a new date alone.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# a stage fails on a log that tells of unmatched or failed constraints
check_log = if grep -E -n '$(LOG_FAILURES)' $(1); then echo "$(1): constraint warnings above"; exit 1; fi

define level_rules
$(ROOT)/$(1)/.synth.sha: $$(RTL_$(1)) $$(VIEWS_$(1)) tools/synth.tcl $$(SDC_SOURCES_$(1)) /opt/signoff/sdc.tcl FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)' '$$(RTL_$(1))' '$$(BLACKBOXES_$(1))' '$$(RESETS_$(1))')

$(ROOT)/$(1)/1_synth.v: $(ROOT)/$(1)/.synth.sha
	@mkdir -p $(ROOT)/$(1)/logs
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) SYNTH_FILES='$$(RTL_$(1))' SYNTH_BLACKBOXES='$$(BLACKBOXES_$(1))' \
	    SYNTH_RESETS='$$(RESETS_$(1))' SYNTH_SDC=constraints/$(1)$(GS).sdc SYNTH_VIEWS='$$(VIEWS_$(1))' \
	    $$(SYNTH_RUN) 2>&1 | tee $(ROOT)/$(1)/logs/1_synth.log
	@$$(call check_log,$(ROOT)/$(1)/logs/1_synth.log)

$(ROOT)/$(1)/.synth_view.sha: $(ROOT)/$(1)/1_synth.v scripts/synth_view.tcl $$(SDC_SOURCES_$(1)) $(FLOW_COMMON) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/1_synth.lib: $(ROOT)/$(1)/.synth_view.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) scripts/synth_view.tcl 2>&1 | tee $(ROOT)/$(1)/logs/1_synth_view.log
	@$$(call check_log,$(ROOT)/$(1)/logs/1_synth_view.log)

$(ROOT)/$(1)/.constraints.sha: $(ROOT)/$(1)/1_synth.v $$(VIEWS_$(1)) scripts/check_constraints.tcl $(FLOW_COMMON) \
    $$(SDC_SOURCES_$(1)) $$(foreach mode,func shift,constraints/$(1)$(GS)_$$(mode).sdc) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/reports/synth_sta.rpt: $(ROOT)/$(1)/.constraints.sha
	@mkdir -p $(ROOT)/$(1)/logs $(ROOT)/$(1)/reports
	for mode in $(SDC_MODES); do \
	    LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) SDC_MODE=$$$$mode VIEWS='$$(VIEWS_$(1))' UNSTITCHED='$$(UNSTITCHED_$(1))' \
	        $$(PNR_RUN) scripts/check_constraints.tcl 2>&1 | tee $(ROOT)/$(1)/logs/1_synth_sta_$$$$mode.log; \
	    $$(call check_log,$(ROOT)/$(1)/logs/1_synth_sta_$$$$mode.log); \
	done
	for mode in $(SDC_MODES); do echo "$$$$mode: $$$$(head -2 $(ROOT)/$(1)/reports/synth_sta_$$$$mode.rpt | tr '\n' ' ')"; done > $$@

$(ROOT)/$(1)/.floorplan.sha: $(ROOT)/$(1)/1_synth.v $(FLOW_COMMON) $$(FLOW_floorplan) $$(SETTINGS_$(1)) \
    $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/2_floorplan.odb: $(ROOT)/$(1)/.floorplan.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(ROOT)/$(1)/logs/2_floorplan.log
	@$$(call check_log,$(ROOT)/$(1)/logs/2_floorplan.log)

$(ROOT)/$(1)/.pdn.sha: $(ROOT)/$(1)/2_floorplan.odb $(FLOW_COMMON) $$(FLOW_pdn) $$(SETTINGS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/3_pdn.odb: $(ROOT)/$(1)/.pdn.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(ROOT)/$(1)/logs/3_pdn.log
	@$$(call check_log,$(ROOT)/$(1)/logs/3_pdn.log)

$(ROOT)/$(1)/.gpl.sha: $(ROOT)/$(1)/3_pdn.odb $(FLOW_COMMON) $$(FLOW_gpl) $$(SETTINGS_$(1)) $$(SDC_SOURCES_$(1)) $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/4_gpl.odb: $(ROOT)/$(1)/.gpl.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/gpl.tcl 2>&1 | tee $(ROOT)/$(1)/logs/4_gpl.log
	@$$(call check_log,$(ROOT)/$(1)/logs/4_gpl.log)

$(ROOT)/$(1)/.place.sha: $(ROOT)/$(1)/4_gpl.odb $(FLOW_COMMON) $$(FLOW_place) $$(SETTINGS_$(1)) $$(SDC_SOURCES_$(1)) $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/5_place.odb: $(ROOT)/$(1)/.place.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/place.tcl 2>&1 | tee $(ROOT)/$(1)/logs/5_place.log
	@$$(call check_log,$(ROOT)/$(1)/logs/5_place.log)

$(ROOT)/$(1)/$(1).lef $(ROOT)/$(1)/$(1)_place_ss.lib: $(ROOT)/$(1)/5_place.odb
	@test -f $$@ || { echo "$$@ was not written by the placement of $(1)"; exit 1; }

$(ROOT)/$(1)/$(1)_place_tt.lib: $(ROOT)/$(1)/5_place.odb flow/views.tcl
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) CORNER=TT $$(PNR_RUN) flow/views.tcl 2>&1 | tee $(ROOT)/$(1)/logs/views_tt.log

$(ROOT)/$(1)/$(1)_place_ff.lib: $(ROOT)/$(1)/5_place.odb flow/views.tcl
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) CORNER=FF $$(PNR_RUN) flow/views.tcl 2>&1 | tee $(ROOT)/$(1)/logs/views_ff.log

$(ROOT)/$(1)/.cts.sha: $(ROOT)/$(1)/5_place.odb $(FLOW_COMMON) $$(FLOW_cts) $$(SETTINGS_$(1)) \
    $$(SDC_SOURCES_$(1)) constraints/$(1)$(GS)_func.sdc /opt/signoff/sdc.tcl $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/6_cts.odb: $(ROOT)/$(1)/.cts.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(ROOT)/$(1)/logs/6_cts.log
	@$$(call check_log,$(ROOT)/$(1)/logs/6_cts.log)

$(ROOT)/$(1)/.grt.sha: $(ROOT)/$(1)/6_cts.odb $(FLOW_COMMON) $$(FLOW_grt) $$(SETTINGS_$(1)) \
    $$(SDC_SOURCES_$(1)) constraints/$(1)$(GS)_func.sdc $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/7_grt.odb: $(ROOT)/$(1)/.grt.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/grt.tcl 2>&1 | tee $(ROOT)/$(1)/logs/7_grt.log
	@$$(call check_log,$(ROOT)/$(1)/logs/7_grt.log)

$(ROOT)/$(1)/.drt.sha: $(ROOT)/$(1)/7_grt.odb $(FLOW_COMMON) $$(FLOW_drt) $$(SETTINGS_$(1)) \
    $$(SDC_SOURCES_$(1)) constraints/$(1)$(GS)_func.sdc $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/8_drt.odb: $(ROOT)/$(1)/.drt.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/drt.tcl 2>&1 | tee $(ROOT)/$(1)/logs/8_drt.log
	@$$(call check_log,$(ROOT)/$(1)/logs/8_drt.log)

$(ROOT)/$(1)/.final.sha: $(ROOT)/$(1)/8_drt.odb $(FLOW_COMMON) $$(FLOW_final) $$(SETTINGS_$(1)) \
    $$(SDC_SOURCES_$(1)) constraints/$(1)$(GS)_func.sdc $$(ABSTRACTS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(ROOT)/$(1)/final.odb: $(ROOT)/$(1)/.final.sha
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROOT)/$(1)/logs/9_final.log
	@$$(call check_log,$(ROOT)/$(1)/logs/9_final.log)

$(ROOT)/$(1)/final.gds $(ROOT)/$(1)/final.lef $(ROOT)/$(1)/final.spef: $(ROOT)/$(1)/final.odb
	@test -f $$@ || { echo "$$@ was not written by the final stage of $(1)"; exit 1; }

$(ROOT)/$(1)/final_ss.lib: $(ROOT)/$(1)/final.odb $(ROOT)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) CORNER=SS $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROOT)/$(1)/logs/final_view_ss.log
	@$$(call check_log,$(ROOT)/$(1)/logs/final_view_ss.log)

$(ROOT)/$(1)/final_ss_ports.tcl: $(ROOT)/$(1)/final_ss.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }

$(ROOT)/$(1)/final_ff_ports.tcl: $(ROOT)/$(1)/final_ff.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }

$(ROOT)/$(1)/final_tt.lib: $(ROOT)/$(1)/final.odb $(ROOT)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) CORNER=TT $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROOT)/$(1)/logs/final_view_tt.log
	@$$(call check_log,$(ROOT)/$(1)/logs/final_view_tt.log)

$(ROOT)/$(1)/final_ff.lib: $(ROOT)/$(1)/final.odb $(ROOT)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(ROOT)/$(1) $(GRADE_ENV_$(1)) CORNER=FF $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROOT)/$(1)/logs/final_view_ff.log
	@$$(call check_log,$(ROOT)/$(1)/logs/final_view_ff.log)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# each DEF is written beside its database
build/%.def: build/%.odb
	@test -f $@ || { echo "$@ was not written beside $<"; exit 1; }

# the memory's view for sign-off, without its placeholder power tables
build/views/fakeregfile_128x64.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib scripts/sram_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_view.py $< $@

sram-view: build/views/fakeregfile_128x64.lib

# timing views of the placed partitions at every corner, for the top's early sign-off
views: $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(ROOT)/$(part)/$(part)_place_$(corner).lib))

# the LEF reader names a library after its file, so each routed abstract is copied under its partition's name
$(ROOT)/fernleaf_pol/blocks/%.lef: $(ROOT)/%/final.lef
	@mkdir -p $(@D)
	cp $< $@

# the top routed to GDS, with the partitions' layouts inside
route-top: $(ROOT)/fernleaf_pol/final.gds $(ROOT)/fernleaf_pol/final.def

# the partitions routed to GDS, with their final views at every corner
route-all: $(foreach part,$(PARTITIONS),$(ROOT)/$(part)/final.gds $(ROOT)/$(part)/final.def)
final-views: $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(ROOT)/$(part)/final_$(corner).lib))

# B0: an ECO on each routed A0 level against the B0 constraints, in build/b0 beside the A0 databases,
# which stay as they are. The top's ECO reads the partitions' B0 views.
B0 := build/b0
FLOW_eco := flow/eco.tcl flow/final.tcl flow/port_latency.tcl flow/report_route.tcl
B0_BLOCKS_fernleaf_pol := $(foreach part,$(PARTITIONS),$(B0)/fernleaf_pol/blocks/$(part).lef \
    $(B0)/$(part)/final_ss.lib $(B0)/$(part)/final_ff.lib $(B0)/$(part)/final.gds)
B0_ENV_fernleaf_pol := BLOCK_BUILD=$(B0) BLOCK_VIEW=final

define b0_rules
$(B0)/$(1)/.eco.sha: build/$(1)/final.odb build/$(1)/final.spef $(FLOW_COMMON) $(FLOW_eco) flow/settings/$(1).tcl \
    constraints/$(1).sdc constraints/$(1)_b0.sdc constraints/$(1)_func.sdc $$(B0_BLOCKS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(B0)/$(1)/8_drt.odb: $(B0)/$(1)/.eco.sha
	@mkdir -p $(B0)/$(1)/logs
	LEVEL=$(1) BUILD=$(B0)/$(1) START=build/$(1) SDC=constraints/$(1)_b0.sdc $$(B0_ENV_$(1)) \
	    $$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(B0)/$(1)/logs/eco.log
	@$$(call check_log,$(B0)/$(1)/logs/eco.log)

$(B0)/$(1)/final.odb: $(B0)/$(1)/8_drt.odb
	LEVEL=$(1) BUILD=$(B0)/$(1) SDC=constraints/$(1)_b0.sdc $$(B0_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(B0)/$(1)/logs/9_final.log
	@$$(call check_log,$(B0)/$(1)/logs/9_final.log)

$(B0)/$(1)/final.gds $(B0)/$(1)/final.def $(B0)/$(1)/final.lef $(B0)/$(1)/final.spef: $(B0)/$(1)/final.odb
	@test -f $$@ || { echo "$$@ was not written by the final stage of $(1)'s ECO"; exit 1; }

$(B0)/$(1)/final_%.lib: $(B0)/$(1)/final.odb $(B0)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(B0)/$(1) SDC=constraints/$(1)_b0.sdc CORNER=$$(shell echo $$* | tr a-z A-Z) $$(B0_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(B0)/$(1)/logs/final_view_$$*.log
	@$$(call check_log,$(B0)/$(1)/logs/final_view_$$*.log)

# written by the same session as the view of that corner
$(foreach corner,ss tt ff,$(B0)/$(1)/final_$(corner)_ports.tcl): $(B0)/$(1)/final_%_ports.tcl: $(B0)/$(1)/final_%.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call b0_rules,$(level))))

$(B0)/fernleaf_pol/blocks/%.lef: $(B0)/%/final.lef
	@mkdir -p $(@D)
	cp $< $@

# every level's B0 database, GDS and views
b0: $(foreach level,$(LEVELS),$(B0)/$(level)/final.gds $(B0)/$(level)/final.def) \
    $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(B0)/$(part)/final_$(corner).lib))

# C0: spare clusters on each routed B0 level, then one repair round of hold and slew cells, in build/c0.
# The repair cells are named c0_*, so that the freeze against B0 excepts them with the spares.
C0 := build/c0
FLOW_spares := flow/spares.tcl flow/settings/spares.tcl flow/column_blockages.tcl
C0_BLOCKS_fernleaf_pol := $(foreach part,$(PARTITIONS),$(C0)/fernleaf_pol/blocks/$(part).lef \
    $(C0)/$(part)/final_ss.lib $(C0)/$(part)/final_ff.lib $(C0)/$(part)/final.gds)
C0_ENV_fernleaf_pol := BLOCK_BUILD=$(C0) BLOCK_VIEW=final

define c0_rules
$(C0)/$(1)/.spares.sha: $(B0)/$(1)/final.odb $(B0)/$(1)/final.spef $(FLOW_COMMON) $(FLOW_spares) flow/settings/$(1).tcl \
    constraints/$(1).sdc constraints/$(1)_b0.sdc constraints/$(1)_func.sdc $$(C0_BLOCKS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(C0)/$(1)/spares.odb: $(C0)/$(1)/.spares.sha
	@mkdir -p $(C0)/$(1)/logs
	LEVEL=$(1) BUILD=$(C0)/$(1) START=$(B0)/$(1) SDC=constraints/$(1)_b0.sdc $$(C0_ENV_$(1)) \
	    $$(PNR_RUN) flow/spares.tcl 2>&1 | tee $(C0)/$(1)/logs/spares.log
	@$$(call check_log,$(C0)/$(1)/logs/spares.log)

$(C0)/$(1)/spares.spef $(C0)/$(1)/spares.def $(C0)/$(1)/reports/spare_cells.txt: $(C0)/$(1)/spares.odb
	@test -f $$@ || { echo "$$@ was not written by the spare stage of $(1)"; exit 1; }

$(C0)/$(1)/.eco.sha: $(C0)/$(1)/spares.odb $(C0)/$(1)/spares.spef $(FLOW_COMMON) $(FLOW_eco) flow/column_blockages.tcl \
    flow/settings/$(1).tcl constraints/$(1).sdc constraints/$(1)_b0.sdc constraints/$(1)_func.sdc $$(C0_BLOCKS_$(1)) FORCE
	$$(call write_stamp,'$$(TOOL_VERSIONS)')

$(C0)/$(1)/8_drt.odb: $(C0)/$(1)/.eco.sha
	LEVEL=$(1) BUILD=$(C0)/$(1) START=$(C0)/$(1) START_DB=$(C0)/$(1)/spares.odb START_SPEF=$(C0)/$(1)/spares.spef \
	    ECO_CELL_PREFIX=c0_ SDC=constraints/$(1)_b0.sdc $$(C0_ENV_$(1)) \
	    $$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(C0)/$(1)/logs/eco.log
	@$$(call check_log,$(C0)/$(1)/logs/eco.log)

$(C0)/$(1)/final.odb: $(C0)/$(1)/8_drt.odb
	LEVEL=$(1) BUILD=$(C0)/$(1) SDC=constraints/$(1)_b0.sdc $$(C0_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(C0)/$(1)/logs/9_final.log
	@$$(call check_log,$(C0)/$(1)/logs/9_final.log)

$(C0)/$(1)/final.gds $(C0)/$(1)/final.def $(C0)/$(1)/final.lef $(C0)/$(1)/final.spef: $(C0)/$(1)/final.odb
	@test -f $$@ || { echo "$$@ was not written by the final stage of $(1)'s C0"; exit 1; }

$(C0)/$(1)/final_%.lib: $(C0)/$(1)/final.odb $(C0)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(C0)/$(1) SDC=constraints/$(1)_b0.sdc CORNER=$$(shell echo $$* | tr a-z A-Z) $$(C0_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(C0)/$(1)/logs/final_view_$$*.log
	@$$(call check_log,$(C0)/$(1)/logs/final_view_$$*.log)

# written by the same session as the view of that corner
$(foreach corner,ss tt ff,$(C0)/$(1)/final_$(corner)_ports.tcl): $(C0)/$(1)/final_%_ports.tcl: $(C0)/$(1)/final_%.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call c0_rules,$(level))))

$(C0)/fernleaf_pol/blocks/%.lef: $(C0)/%/final.lef
	@mkdir -p $(@D)
	cp $< $@

# every level's C0 database, GDS and views
c0: $(foreach level,$(LEVELS),$(C0)/$(level)/final.gds $(C0)/$(level)/final.def) \
    $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(C0)/$(part)/final_$(corner).lib))

# C1: a metal-only change of the packer on C0, drop over remark, in build/c1. Its RTL is the released RTL with
# the lane patched (eco/c1), and synthesis of that RTL gives the netlist that equivalence compares with. The spare
# mapping stage takes a change list, maps each new gate onto the nearest free spare of its kind and routes only
# the changed nets. The top is C0's, finished again with the packer's C1 views; its policers are C0's.
C1 := build/c1
C1_CHANGES := eco/c1/changes.txt
RTL_fp_packer_c1 := $(patsubst rtl/fp_packer_lane.sv,$(C1)/rtl/fp_packer_lane.sv,$(RTL_fp_packer))
C1_ENV_fernleaf_pol := BLOCK_BUILD=$(C1) BLOCK_VIEW=final

$(C1)/fp_packer/.synth.sha: $(RTL_fp_packer_c1) tools/synth.tcl $(SDC_SOURCES_fp_packer) /opt/signoff/sdc.tcl FORCE
	$(call write_stamp,'$(TOOL_VERSIONS)' '$(RTL_fp_packer_c1)' '' 'rst_n')

$(C1)/fp_packer/1_synth.v: $(C1)/fp_packer/.synth.sha
	@mkdir -p $(C1)/fp_packer/logs
	LEVEL=fp_packer BUILD=$(C1)/fp_packer SDC=constraints/fp_packer.sdc SDC_SUFFIX= BLOCK_BUILD=build \
	    SYNTH_FILES='$(RTL_fp_packer_c1)' SYNTH_BLACKBOXES='' SYNTH_RESETS='rst_n' SYNTH_SDC=constraints/fp_packer.sdc \
	    SYNTH_VIEWS='' $(SYNTH_RUN) 2>&1 | tee $(C1)/fp_packer/logs/1_synth.log
	@$(call check_log,$(C1)/fp_packer/logs/1_synth.log)

$(C1)/fp_packer/.eco.sha: $(C0)/fp_packer/final.def $(C0)/fp_packer/final.spef $(FLOW_COMMON) flow/spare_eco.tcl \
    flow/settings/fp_packer.tcl constraints/fp_packer.sdc constraints/fp_packer_b0.sdc $(C1_CHANGES) FORCE
	$(call write_stamp,'$(TOOL_VERSIONS)')

$(C1)/fp_packer/8_drt.odb: $(C1)/fp_packer/.eco.sha
	@mkdir -p $(C1)/fp_packer/logs
	LEVEL=fp_packer BUILD=$(C1)/fp_packer START=$(C0)/fp_packer SDC=constraints/fp_packer_b0.sdc CHANGES=$(C1_CHANGES) \
	    $(PNR_RUN) flow/spare_eco.tcl 2>&1 | tee $(C1)/fp_packer/logs/spare_eco.log
	@$(call check_log,$(C1)/fp_packer/logs/spare_eco.log)

# the top's routed C0 database, finished again
$(C1)/fernleaf_pol/8_drt.odb: $(C0)/fernleaf_pol/8_drt.odb
	@mkdir -p $(@D)/logs
	cp $< $@

# the policers' C0 views where the C1 top reads its partitions
$(C1)/fp_policer/%: $(C0)/fp_policer/%
	@mkdir -p $(@D)
	cp $< $@

define c1_rules
$(C1)/$(1)/final.odb: $(C1)/$(1)/8_drt.odb $(FLOW_COMMON) $(FLOW_final) $$(C1_BLOCKS_$(1))
	LEVEL=$(1) BUILD=$(C1)/$(1) SDC=constraints/$(1)_b0.sdc $$(C1_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(C1)/$(1)/logs/9_final.log
	@$$(call check_log,$(C1)/$(1)/logs/9_final.log)

$(C1)/$(1)/final.gds $(C1)/$(1)/final.def $(C1)/$(1)/final.lef $(C1)/$(1)/final.spef: $(C1)/$(1)/final.odb
	@test -f $$@ || { echo "$$@ was not written by the final stage of $(1)'s C1"; exit 1; }

$(C1)/$(1)/final_%.lib: $(C1)/$(1)/final.odb $(C1)/$(1)/final.spef
	LEVEL=$(1) BUILD=$(C1)/$(1) SDC=constraints/$(1)_b0.sdc CORNER=$$(shell echo $$* | tr a-z A-Z) $$(C1_ENV_$(1)) \
	    $$(PNR_RUN) flow/final.tcl 2>&1 | tee $(C1)/$(1)/logs/final_view_$$*.log
	@$$(call check_log,$(C1)/$(1)/logs/final_view_$$*.log)
endef

C1_BLOCKS_fernleaf_pol := $(C1)/fernleaf_pol/blocks/fp_policer.lef $(C1)/fernleaf_pol/blocks/fp_packer.lef \
    $(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,$(C1)/$(part)/final_$(corner).lib \
    $(C1)/$(part)/final_$(corner)_ports.tcl) $(C1)/$(part)/final.gds)
$(foreach level,fp_packer fernleaf_pol,$(eval $(call c1_rules,$(level))))

$(C1)/fp_packer/final_%_ports.tcl: $(C1)/fp_packer/final_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(C1)/fernleaf_pol/blocks/fp_policer.lef: $(C0)/fp_policer/final.lef
	@mkdir -p $(@D)
	cp $< $@

$(C1)/fernleaf_pol/blocks/fp_packer.lef: $(C1)/fp_packer/final.lef
	@mkdir -p $(@D)
	cp $< $@

# C1 leaves the top's layout exactly as C0's, which sign-off's frozen check refuses to compare (its start would be
# the final layout itself), so the two final DEFs are compared here, and a copy with one cell moved is refused.
.PHONY: check-c1-top check-c1-top-bad
same_layout = cmp $(1) $(2) && echo "$(2): the same layout as $(1), every cell, pin and wire"

# Like the other checks of the final layouts, these read the layouts as they stand and never start the flow.
check-c1-top:
	@$(call same_layout,$(C0)/fernleaf_pol/final.def,$(C1)/fernleaf_pol/final.def)

check-c1-top-bad:
	@mkdir -p $(C1)/faults
	awk '!moved && /^    - u_feed0\./ && /PLACED \( [0-9]+ [0-9]+ \)/ { $$7 = $$7 + 54; moved = 1 } 1' \
	    $(C1)/fernleaf_pol/final.def > $(C1)/faults/fernleaf_pol.def
	@! cmp -s $(C1)/fernleaf_pol/final.def $(C1)/faults/fernleaf_pol.def || { echo "no cell was moved"; exit 1; }
	@status=0; { $(call same_layout,$(C0)/fernleaf_pol/final.def,$(C1)/faults/fernleaf_pol.def); } \
	    > $(C1)/faults/check_c1_top.log 2>&1 || status=$$?; \
	cat $(C1)/faults/check_c1_top.log; \
	if [ $$status -ne 1 ]; then echo "a top with one cell moved was not refused"; exit 1; fi; \
	echo "C1 top with one cell moved: refused"

# the packer's C1 database, GDS, views and resynthesized netlist, and the top finished with them
c1: $(C1)/fp_packer/1_synth.v $(foreach level,fp_packer fernleaf_pol,$(C1)/$(level)/final.gds $(C1)/$(level)/final.def) \
    $(foreach corner,ss tt ff,$(C1)/fp_packer/final_$(corner).lib)

# hand-off views of each grade, revision and level: database, GDS, DEF, abstract LEF, Liberty at SS, TT and FF,
# netlist, parasitics, standalone constraints of each mode and corner and, for B0, the ECO's inputs, with a manifest
# HANDOFF_GRADES names the grades: 1100 hands off its revisions a0, b0, c0, c1 and r2, and 1200 the 1.2 GHz grade.
HANDOFF ?= build/handoff
HANDOFF_GRADES ?= 1100 1200
HANDOFF_SCRIPTS := scripts/handoff.sh scripts/handoff_view.tcl scripts/handoff_constraints.tcl scripts/port_slacks.tcl \
    scripts/compare_port_slacks.py scripts/export_final_netlist.tcl scripts/check_gds_partitions.py
handoff: $(HANDOFF_SCRIPTS)
ifneq ($(filter 1100,$(HANDOFF_GRADES)),)
	$(MAKE) --no-print-directory GRADE= route-all final-views route-top build/fernleaf_pol/final.def b0 c0 c1 \
	    $(foreach view,odb def gds lef spef,$(C1)/fp_policer/final.$(view)) \
	    $(if $(filter r2,$(or $(HANDOFF_REVISIONS),r2)),r2 r2-partitions)
endif
ifneq ($(filter 1200,$(HANDOFF_GRADES)),)
	$(MAKE) --no-print-directory GRADE=1200 route-all final-views route-top build/1200/fernleaf_pol/final.def
endif
	HANDOFF=$(HANDOFF) HANDOFF_GRADES='$(HANDOFF_GRADES)' HANDOFF_REVISIONS='$(HANDOFF_REVISIONS)' B0=$(B0) \
	    PNR_RUN='$(PNR_RUN)' LOG_FAILURES='$(LOG_FAILURES)' \
	    bash scripts/handoff.sh

# the 1.2 GHz grade's configurations as their generator writes them, and a copy with one budget changed refused
GRADE_FAULTS := build/faults/grade_config
check-grade-configs: scripts/grade_config.py
	python3 scripts/grade_config.py check

check-grade-configs-bad: scripts/grade_config.py
	@rm -rf $(GRADE_FAULTS)
	@mkdir -p $(GRADE_FAULTS)/signoff $(GRADE_FAULTS)/designs
	cp signoff/*_1200.toml $(GRADE_FAULTS)/signoff/
	cp designs/*_1200.json $(GRADE_FAULTS)/designs/
	sed -i 's/^input_ns = \[0.0, 0.412\]/input_ns = [0.0, 0.450]/' $(GRADE_FAULTS)/signoff/fp_packer_1200.toml
	@! cmp -s signoff/fp_packer_1200.toml $(GRADE_FAULTS)/signoff/fp_packer_1200.toml || { echo "no budget was changed"; exit 1; }
	status=0; python3 scripts/grade_config.py check $(GRADE_FAULTS) > $(GRADE_FAULTS)/check.log 2>&1 || status=$$?; \
	cat $(GRADE_FAULTS)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL grade configurations: signoff/fp_packer_1200.toml' $(GRADE_FAULTS)/check.log; then \
	    echo "the changed budget was not refused"; exit 1; fi; \
	echo "changed budget: refused"

# the configurations of C0 and C1 as their generator writes them, and a copy with one freeze changed refused
STEPPING_FAULTS := build/faults/stepping_config
check-stepping-configs: scripts/stepping_config.py
	python3 scripts/stepping_config.py check

check-stepping-configs-bad: scripts/stepping_config.py
	@rm -rf $(STEPPING_FAULTS)
	@mkdir -p $(STEPPING_FAULTS)/signoff
	cp signoff/*_c0.toml signoff/*_c1.toml $(STEPPING_FAULTS)/signoff/
	sed -i 's/^except = \["spare_\*"\]/except = ["spare_*", "c0_*"]/' $(STEPPING_FAULTS)/signoff/fp_packer_c0.toml
	@! cmp -s signoff/fp_packer_c0.toml $(STEPPING_FAULTS)/signoff/fp_packer_c0.toml || { echo "no freeze was changed"; exit 1; }
	status=0; python3 scripts/stepping_config.py check $(STEPPING_FAULTS) > $(STEPPING_FAULTS)/check.log 2>&1 || status=$$?; \
	cat $(STEPPING_FAULTS)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL stepping configurations: signoff/fp_packer_c0.toml' $(STEPPING_FAULTS)/check.log; then \
	    echo "the changed freeze was not refused"; exit 1; fi; \
	echo "changed freeze: refused"

# one level at a time, LEVEL=fp_policer by default
synth: $(BUILD)/1_synth.v
constraints: $(BUILD)/reports/synth_sta.rpt
	@cat $<
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
drt: $(BUILD)/8_drt.odb
final: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.lef

# the DEF for signoff run signoff/LEVEL.toml --early
early: $(BUILD)/5_place.def
	@echo "signoff run signoff/$(LEVEL).toml --early $<"

# the top's supply feed points under the bumps, written into its sign-off configuration
BUMP_DEF := $(ROOT)/fernleaf_pol/final.def
bump-sources: $(BUMP_DEF) scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/fernleaf_pol$(GS).toml

# the committed feed points must match the final layout
BUMP_CONFIG ?= signoff/fernleaf_pol$(GS).toml
check-bump-sources: $(BUMP_DEF) scripts/bump_sources.py
	@mkdir -p $(ROOT)/fernleaf_pol/reports
	cp $(BUMP_CONFIG) $(ROOT)/fernleaf_pol/reports/bump_sources.toml
	python3 scripts/bump_sources.py $< $(ROOT)/fernleaf_pol/reports/bump_sources.toml
	@cmp -s $(BUMP_CONFIG) $(ROOT)/fernleaf_pol/reports/bump_sources.toml || \
	    { echo "$(BUMP_CONFIG): feed points differ from the final layout, run make bump-sources"; exit 1; }

# a configuration with one feed point moved must be refused
check-bump-sources-bad: $(BUMP_DEF) scripts/bump_sources.py
	@mkdir -p $(ROOT)/faults
	sed '0,/\["M9", [0-9.]*,/s//["M9", 1.000,/' signoff/fernleaf_pol$(GS).toml > $(ROOT)/faults/bump_sources.toml
	@! cmp -s signoff/fernleaf_pol$(GS).toml $(ROOT)/faults/bump_sources.toml || { echo "no feed point was moved"; exit 1; }
	status=0; $(MAKE) --no-print-directory check-bump-sources BUMP_CONFIG=$(ROOT)/faults/bump_sources.toml \
	    > $(ROOT)/faults/bump_sources.log 2>&1 || status=$$?; \
	grep -q "feed points differ" $(ROOT)/faults/bump_sources.log || { echo "the moved feed point was not found"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a moved feed point"; exit 1; fi; \
	echo "moved feed point: refused"

# layout pictures for the documents, drawn by the open layout viewer from the final DEF of each level and revision,
# A0, B0, C0 and C1 of the 1.1 GHz grade or, with GRADE=1200, the grade's
picture_session = LEVEL=$(1) BUILD=$(2)/$(1) PICTURE_STAGE=final PICTURE_SUFFIX=$(3) BLOCK_BUILD=$(2) QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(2)/$(1)/logs/picture_final.log
ifeq ($(GRADE),)
pictures: $(foreach level,$(LEVELS),build/$(level)/final.def $(B0)/$(level)/final.def $(C0)/$(level)/final.def) \
    $(C1)/fp_packer/final.def $(C1)/fernleaf_pol/final.def
	$(foreach level,$(LEVELS),$(call picture_session,$(level),build,) && $(call picture_session,$(level),$(B0),_b0) && \
	    $(call picture_session,$(level),$(C0),_c0) && ) \
	    $(foreach level,fp_packer fernleaf_pol,$(call picture_session,$(level),$(C1),_c1) && ) true
else
pictures: $(foreach level,$(LEVELS),$(ROOT)/$(level)/final.def)
	$(foreach level,$(LEVELS),$(call picture_session,$(level),$(ROOT),$(GS)) && ) true
endif

synth-all: $(foreach level,$(LEVELS),$(ROOT)/$(level)/1_synth.v)
place-all: $(foreach level,$(LEVELS),$(ROOT)/$(level)/5_place.odb)

# equivalence of the last netlist of the CI flow, placed with scan stitched, to the RTL
# The checker refuses paths through links, so it runs in the real folder behind build.
equivalence: $(BUILD)/5_place.odb $(BUILD)/1_synth.v $(EQUIV_JOB_SCRIPT) scripts/export_netlist.tcl
	dir=$$(realpath -m build)/$(LEVEL)/equivalence; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	LEVEL=$(LEVEL) BUILD=$(BUILD) NETLIST=$$dir/in/placed.v $(PNR_RUN) scripts/export_netlist.tcl \
	    2>&1 | tee $(BUILD)/logs/equivalence_export.log; \
	LEVEL=$(LEVEL) SYNTH_FILES='$(RTL_$(LEVEL))' SYNTH_BLACKBOXES='$(BLACKBOXES_$(LEVEL))' \
	    $(EQUIV_JOB) $$dir $(BUILD)/synth_stages 2>&1 | tee $(BUILD)/logs/equivalence_job.log; \
	cd $$dir && $(EQUIV_RUN) job.yaml 2>&1 | tee ../logs/equivalence.log

# the floorplan checker on the last CI stage, which must also refuse a faulty case
check-floorplan: $(BUILD)/5_place.def scripts/check_floorplan.tcl
	tclsh scripts/check_floorplan.tcl $(LEVEL) $< | tee $(BUILD)/logs/check_floorplan.log
	status=0; tclsh scripts/check_floorplan.tcl $(LEVEL) tests/cases/check_floorplan_bad.def > $(BUILD)/logs/check_floorplan_bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the checker gave $$status on tests/cases/check_floorplan_bad.def, not 1"; exit 1; fi

# the policer through global placement and legal placement, with every check of those stages
ci-flow:
	$(MAKE) constraints place LEVEL=fp_policer

ci:
	bash scripts/ci.sh

# every level from its sources to GDS, the whole sign-off run at each, and the own checks of the layouts
signoff:
	bash scripts/signoff.sh

# make signoff, then sign-off's release bars at every level in both revisions
release:
	RELEASE=1 bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)

FORCE:

# the project's own checks of the final layouts
include $(sort $(wildcard mk/*.mk))
