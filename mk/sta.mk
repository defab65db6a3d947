# timing checks of the routed layouts
STA_BUILD := build/sta
STA_LOGS := $(STA_BUILD)/logs
STA_FAULTS := $(STA_BUILD)/faults
FLAT_NETLISTS := $(foreach level,$(LEVELS),$(STA_BUILD)/flat/$(level).v)
FLAT_INPUTS := $(FLAT_NETLISTS) $(foreach level,$(LEVELS),build/$(level)/final.spef)
SLEW_INPUTS = build/$(1)/final.odb build/$(1)/final.spef \
    $(if $(filter fernleaf_pol,$(1)),$(foreach part,$(PARTITIONS),$(foreach corner,ss tt ff,build/$(part)/final_$(corner).lib)))

.PHONY: flat-timing boundary-skew clock-slew clock-slew-all flat-timing-bad boundary-skew-bad clock-slew-bad

# each level's routed netlist without fill and taps
$(STA_BUILD)/flat/%.v: build/%/final.odb scripts/flat_timing.tcl
	@mkdir -p $(@D) $(STA_LOGS)
	LEVEL=$* NETLIST=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(STA_LOGS)/netlist_$*.log 2>&1

# One session per mode and corner. Each prints its table, and the target fails after all have run.
# A session that stops on an error prints its last error line instead.
flat-timing: $(FLAT_INPUTS)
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

boundary-skew: $(FLAT_INPUTS)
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
            LEVEL=$$level BUILD=build/$$level CORNER=$$corner MODE=$$mode $(PNR_RUN) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
            sed -n -e '/^clock slew of/,$$p' -e '/^Error/p' $$log; \
            echo; \
        done; \
    done; \
done; \
exit $$status
endef

clock-slew: $(call SLEW_INPUTS,$(LEVEL))
	@mkdir -p $(STA_LOGS)
	@$(call clock_slew_sessions,$(LEVEL))

clock-slew-all: $(foreach level,$(LEVELS),$(call SLEW_INPUTS,$(level)))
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
SLEW_BAD_SESSION = LEVEL=fp_packer BUILD=build/fp_packer SPEF=$(STA_FAULTS)/fp_packer_rc10.spef REPORTS=$(STA_FAULTS) \
    CORNER=SS MODE=func $(PNR_RUN) scripts/clock_slew.tcl

# the policer's wires ten times as resistive and capacitive, in every copy
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(STA_FAULTS)
	sed -e 's/^\*C_UNIT 1 /*C_UNIT 10 /' -e 's/^\*R_UNIT 1 /*R_UNIT 10 /' build/fp_policer/final.spef > $(STA_FAULTS)/fp_policer_rc10.spef
	grep -q '^\*C_UNIT 10 ' $(STA_FAULTS)/fp_policer_rc10.spef
	@$(call refused,flat-timing-bad,$(FLAT_BAD_SESSION),^flat timing fails)

# the packer's root clock buffer weakened to BUFx2, which holds back its registers against the top's
boundary-skew-bad: $(FLAT_INPUTS)
	@mkdir -p $(STA_FAULTS)
	sed -E 's/^ BUF[^ ]+ (clkbuf_0_clk )/ BUFx2_ASAP7_75t_R \1/' $(STA_BUILD)/flat/fp_packer.v > $(STA_FAULTS)/fp_packer_weak_root.v
	grep -q '^ BUFx2_ASAP7_75t_R clkbuf_0_clk ' $(STA_FAULTS)/fp_packer_weak_root.v
	@$(call refused,boundary-skew-bad,$(SKEW_BAD_SESSION),^boundary skew fails)

# the packer's wires ten times as resistive and capacitive
clock-slew-bad: $(call SLEW_INPUTS,fp_packer)
	@mkdir -p $(STA_FAULTS)
	sed -e 's/^\*C_UNIT 1 /*C_UNIT 10 /' -e 's/^\*R_UNIT 1 /*R_UNIT 10 /' build/fp_packer/final.spef > $(STA_FAULTS)/fp_packer_rc10.spef
	grep -q '^\*C_UNIT 10 ' $(STA_FAULTS)/fp_packer_rc10.spef
	@$(call refused,clock-slew-bad,$(SLEW_BAD_SESSION),^clock slew of fp_packer fails)
