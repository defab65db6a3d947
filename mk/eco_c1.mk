# stepping C1 is a metal-only change of the packer lane, kept as a patch against the released RTL
ECO_C1_PATCH := eco/c1/fp_packer_lane.patch
ECO_C1_LANE := build/c1/rtl/fp_packer_lane.sv

.PHONY: eco-c1

eco-c1: $(ECO_C1_LANE)

# The patch writes to its standard output because it refuses a path through the build link. An offset or fuzz
# means that the released lane moved under the patch, so the copy is refused.
$(ECO_C1_LANE): rtl/fp_packer_lane.sv $(ECO_C1_PATCH)
	@mkdir -p $(@D)
	@rm -f $@.tmp
	patch --batch --forward --fuzz=0 --reject-file=- -o - rtl/fp_packer_lane.sv $(ECO_C1_PATCH) > $@.tmp 2> $@.log \
	    || { cat $@.log; rm -f $@.tmp; echo "$(ECO_C1_PATCH) does not apply to rtl/fp_packer_lane.sv"; exit 1; }
	@! grep -iE 'offset|fuzz|hunk' $@.log || { rm -f $@.tmp; echo "$(ECO_C1_PATCH) does not apply cleanly"; exit 1; }
	@! cmp -s rtl/fp_packer_lane.sv $@.tmp || { rm -f $@.tmp; echo "$(ECO_C1_PATCH) changes nothing"; exit 1; }
	mv $@.tmp $@
