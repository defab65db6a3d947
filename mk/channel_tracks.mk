# wires against tracks at cuts across the routing channels of a top after global or detailed routing
# The database is not a prerequisite, so that make never starts the flow to rebuild it. A cut is
# {name x|y position from to} in um, and a position first:last:step scans the channel for its busiest point
# (scripts/channel_tracks.tcl).
.PHONY: channel-tracks channel-tracks-r2 channel-tracks-bad

# the strip's north band, from the policers' north edge to the core's, along the whole die
NORTH_BAND_CUTS := {north_band x 5:630:5 110.16 core}
# R2's spine between the rows, east of the packer (60.696 um), and its north band above the north row along the
# whole die
R2_CHANNEL_CUTS := {spine x 65:345:5 110.16 120.96} {north_band x 5:345:5 220.32 core}

CHANNEL_BUILD ?= $(ROOT)/channels
CHANNEL_DATABASE ?= $(ROOT)/fernleaf_pol/7_grt.odb
CHANNEL_CUTS ?= $(NORTH_BAND_CUTS)
CHANNEL_REPORT ?= $(CHANNEL_BUILD)/channel_tracks.rpt

# arguments: database, cuts, report
channel_session = DATABASE=$(1) CUTS='$(2)' REPORT=$(3) $(PNR_RUN) scripts/channel_tracks.tcl

channel-tracks:
	@mkdir -p $(dir $(CHANNEL_REPORT))
	$(call channel_session,$(CHANNEL_DATABASE),$(CHANNEL_CUTS),$(CHANNEL_REPORT))

channel-tracks-r2:
	@mkdir -p $(CHANNEL_BUILD)
	$(call channel_session,$(R2_FLOW)/7_grt.odb,$(R2_CHANNEL_CUTS),$(CHANNEL_BUILD)/channel_tracks_r2.rpt)

# a cut west of the die must be refused
channel-tracks-bad:
	@mkdir -p $(CHANNEL_BUILD)/faults
	@status=0; $(call channel_session,$(CHANNEL_DATABASE),{outside x -5 110.16 core},$(CHANNEL_BUILD)/faults/outside.rpt) \
	    > $(CHANNEL_BUILD)/faults/outside.log 2>&1 || status=$$?; \
	grep -e '^FAIL' -e '^Error' $(CHANNEL_BUILD)/faults/outside.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL cut outside: ' $(CHANNEL_BUILD)/faults/outside.log; then \
	    echo "outside: exit status $$status without 'FAIL cut outside', see $(CHANNEL_BUILD)/faults/outside.log"; \
	    exit 1; \
	fi; \
	echo "cut outside the die: refused"
