# timing checks of the routed layouts, which read the layouts as they stand and never start the flow
# The revision is given by the root of its layouts (the grade's ROOT for A0, build/b0 for B0) and by the suffixes
# of its constraints and sign-off runs (the grade's GS for A0, _b0 for B0), which the scripts read from the
# environment.
LAYOUT_ROOT ?= $(ROOT)
SDC_SUFFIX ?= $(GS)
SIGNOFF_SUFFIX ?= $(GS)
export LAYOUT_ROOT SDC_SUFFIX SIGNOFF_SUFFIX
STA_BUILD := $(LAYOUT_ROOT)/sta
STA_LOGS := $(STA_BUILD)/logs
STA_FAULTS := $(STA_BUILD)/faults
FLAT_NETLISTS := $(foreach level,$(LEVELS),$(STA_BUILD)/flat/$(level).v)

.PHONY: flat-timing boundary-skew clock-slew clock-slew-all flat-timing-bad boundary-skew-bad clock-slew-bad

# each level's routed netlist without fill and taps
# The database is not a prerequisite, so that make never starts the flow to rebuild it. The netlist is written
# again when the database or the script is newer than it.
$(STA_BUILD)/flat/%.v: FORCE
	@mkdir -p $(@D) $(STA_LOGS)
	@test -f $(LAYOUT_ROOT)/$*/final.odb || { echo "$(LAYOUT_ROOT)/$*/final.odb is missing"; exit 1; }
	@if [ ! -f $@ ] || [ $(LAYOUT_ROOT)/$*/final.odb -nt $@ ] || [ scripts/flat_timing.tcl -nt $@ ]; then \
	    echo "LEVEL=$* NETLIST=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(STA_LOGS)/netlist_$*.log 2>&1"; \
	    LEVEL=$* NETLIST=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(STA_LOGS)/netlist_$*.log 2>&1; \
	fi

# One session per mode and corner. Each prints its table, and the target fails after all have run.
# A session that stops on an error prints its last error line instead.
flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(STA_LOGS)
	@status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        log=$(STA_LOGS)/flat_timing_$${mode}_$$corner.log; \
	        CORNER=$$corner MODE=$$mode $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	        sed -n -e '/^flat timing in/,$$p' -e '/^Error/p' $$log; \
	        echo; \
	    done; \
	done; \
	exit $$status

boundary-skew: $(FLAT_NETLISTS)
	@mkdir -p $(STA_LOGS)
	@status=0; \
	for corner in SS FF; do \
	    log=$(STA_LOGS)/boundary_skew_$$corner.log; \
	    CORNER=$$corner $(PNR_RUN) scripts/boundary_skew.tcl > $$log 2>&1 || status=1; \
	    sed -n -e '/^boundary clock skew/,$$p' -e '/^Error/p' $$log; \
	    echo; \
	done; \
	exit $$status

define clock_slew_sessions
status=0; \
for level in $(1); do \
    for mode in func shift; do \
        for corner in SS TT FF; do \
            log=$(STA_LOGS)/clock_slew_$${level}_$${mode}_$$corner.log; \
            LEVEL=$$level BUILD=$(LAYOUT_ROOT)/$$level CORNER=$$corner MODE=$$mode $(PNR_RUN) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
            sed -n -e '/^clock slew of/,$$p' -e '/^Error/p' $$log; \
            echo; \
        done; \
    done; \
done; \
exit $$status
endef

clock-slew:
	@mkdir -p $(STA_LOGS)
	@$(call clock_slew_sessions,$(LEVEL))

clock-slew-all:
	@mkdir -p $(STA_LOGS)
	@$(call clock_slew_sessions,$(LEVELS))

# faulty cases made at run time, each of which must be refused with exit status 1 and its own verdict line
# $(1) names the case, $(2) the environment and script of the session, $(3) the verdict line
define refused
status=0; \
$(2) > $(STA_FAULTS)/$(1).log 2>&1 || status=$$?; \
sed -n -e '/$(3)/p' -e '/^Error/p' $(STA_FAULTS)/$(1).log; \
if [ $$status -ne 1 ] || ! grep -q '$(3)' $(STA_FAULTS)/$(1).log; then \
    echo "$(1): exit status $$status without the line '$(3)', see $(STA_FAULTS)/$(1).log"; \
    exit 1; \
fi; \
echo "$(1): refused as it must be"
endef

FLAT_BAD_SESSION = SPEF_fp_policer=$(STA_FAULTS)/fp_policer_rc10.spef REPORTS=$(STA_FAULTS) CORNER=SS MODE=func \
    $(PNR_RUN) scripts/flat_timing.tcl
SKEW_BAD_SESSION = NETLIST_fp_packer=$(STA_FAULTS)/fp_packer_weak_root.v REPORTS=$(STA_FAULTS) CORNER=SS \
    $(PNR_RUN) scripts/boundary_skew.tcl
SLEW_BAD_SESSION = LEVEL=fp_packer BUILD=$(LAYOUT_ROOT)/fp_packer SPEF=$(STA_FAULTS)/fp_packer_rc10.spef REPORTS=$(STA_FAULTS) \
    CORNER=SS MODE=func $(PNR_RUN) scripts/clock_slew.tcl

# The policer's wires are ten times as resistive and capacitive, in every copy. Then each level's sign-off
# report in turn is taken away, made stale by a changed hash of its final DEF, or stripped of the setup
# figure of the session's mode and corner.
SIGNOFF_RUNS := build/signoff
ZERO_HASH := 0000000000000000000000000000000000000000000000000000000000000000
flat_report_session = SIGNOFF_$(1)=$(2) REPORTS=$(STA_FAULTS) CORNER=SS MODE=func $(PNR_RUN) scripts/flat_timing.tcl

flat-timing-bad: $(FLAT_NETLISTS)
	@mkdir -p $(STA_FAULTS)
	sed -e 's/^\*C_UNIT 1 /*C_UNIT 10 /' -e 's/^\*R_UNIT 1 /*R_UNIT 10 /' $(LAYOUT_ROOT)/fp_policer/final.spef > $(STA_FAULTS)/fp_policer_rc10.spef
	grep -q '^\*C_UNIT 10 ' $(STA_FAULTS)/fp_policer_rc10.spef
	@$(call refused,flat-timing-bad,$(FLAT_BAD_SESSION),^flat timing fails)
	rm -f $(STA_FAULTS)/fp_packer_absent.json
	sed -E 's#("build/([^"]+/)?fp_policer/final\.def": *")[0-9a-f]{64}"#\1$(ZERO_HASH)"#' \
	    $(SIGNOFF_RUNS)/fp_policer$(SIGNOFF_SUFFIX)/report.json > $(STA_FAULTS)/fp_policer_stale.json
	grep -q '/final.def": *"$(ZERO_HASH)"' $(STA_FAULTS)/fp_policer_stale.json
	sed 's/"setup_slack_func_SS_ns"/"setup_slack_func_SS_removed"/' \
	    $(SIGNOFF_RUNS)/fernleaf_pol$(SIGNOFF_SUFFIX)/report.json > $(STA_FAULTS)/fernleaf_pol_unknown.json
	! grep -q '"setup_slack_func_SS_ns"' $(STA_FAULTS)/fernleaf_pol_unknown.json
	@$(call refused,flat-timing-absent,$(call flat_report_session,fp_packer,$(STA_FAULTS)/fp_packer_absent.json),^flat timing fails.*sign-off report of fp_packer absent)
	@$(call refused,flat-timing-stale,$(call flat_report_session,fp_policer,$(STA_FAULTS)/fp_policer_stale.json),^flat timing fails.*sign-off report of fp_policer stale)
	@$(call refused,flat-timing-unknown,$(call flat_report_session,fernleaf_pol,$(STA_FAULTS)/fernleaf_pol_unknown.json),^flat timing fails.*sign-off report of fernleaf_pol unknown)

# the packer's root clock buffer weakened to BUFx2, which holds back its registers against the top's
boundary-skew-bad: $(FLAT_NETLISTS)
	@mkdir -p $(STA_FAULTS)
	sed -E 's/^ BUF[^ ]+ (clkbuf_0_clk )/ BUFx2_ASAP7_75t_R \1/' $(STA_BUILD)/flat/fp_packer.v > $(STA_FAULTS)/fp_packer_weak_root.v
	grep -q '^ BUFx2_ASAP7_75t_R clkbuf_0_clk ' $(STA_FAULTS)/fp_packer_weak_root.v
	@$(call refused,boundary-skew-bad,$(SKEW_BAD_SESSION),^boundary skew fails)

# the packer's wires ten times as resistive and capacitive
clock-slew-bad:
	@mkdir -p $(STA_FAULTS)
	sed -e 's/^\*C_UNIT 1 /*C_UNIT 10 /' -e 's/^\*R_UNIT 1 /*R_UNIT 10 /' $(LAYOUT_ROOT)/fp_packer/final.spef > $(STA_FAULTS)/fp_packer_rc10.spef
	grep -q '^\*C_UNIT 10 ' $(STA_FAULTS)/fp_packer_rc10.spef
	@$(call refused,clock-slew-bad,$(SLEW_BAD_SESSION),^clock slew of fp_packer fails)
