#!/usr/bin/env bash
# every level rebuilt to GDS, the whole sign-off run at each level, then the project's own checks of the
# final layouts, for A0 and then for the B0 ECO; the summary lists every step, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
failures=()

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 8 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run ends in SIGNOFF PASS, OPEN (what fails is pending), PARTIAL, FAIL or ERROR. Only PASS
# and OPEN count here, and OPEN is named in the summary.
signoff_level() {
    local level="$1"
    signoff run "signoff/$level.toml" || return 1
    grep -qE '"verdict": "(PASS|OPEN)"' "build/signoff/$level/report.json"
}

step layouts make route-all final-views sram-view route-top build/fernleaf_pol/final.def
step bump-sources make check-bump-sources

for level in fp_policer fp_packer fernleaf_pol; do
    step "signoff-$level" signoff_level "$level"
done

step bench-reset make bench-reset
step scan-shift make scan-shift-all
step reset-check make reset-check-all
step flat-timing make flat-timing
step boundary-skew make boundary-skew
step clock-slew make clock-slew-all
step layout-checks make check-layout-all
step workload make check-workload

# each own check refuses a faulty case
for check in bench-reset scan-shift reset-check check-layout clock-slew flat-timing boundary-skew check-workload check-bump-sources; do
    step "$check-bad" make "$check-bad"
done

# B0: the ECO on each routed level, its whole sign-off run at each level, and the own checks again
step b0-layouts make b0
for level in fp_policer fp_packer fernleaf_pol; do
    step "signoff-${level}_b0" signoff_level "${level}_b0"
done
step b0-checks make b0-checks
step b0-constraints-bad make check-b0-constraints-bad

# the hand-off views of both revisions, with their own checks and faulty cases
step handoff make handoff

# With RELEASE=1 (make release), the release bars at every level once every step above has passed, partitions
# first, each into a folder of its own beside the runs above.
configurations="fp_policer fp_packer fernleaf_pol fp_policer_b0 fp_packer_b0 fernleaf_pol_b0"
release_level() {
    local level="$1"
    signoff run "signoff/$level.toml" --release --out "build/signoff/$level.release" || return 1
    grep -qE '"verdict": "PASS"' "build/signoff/$level.release/report.json"
}
if [ "${RELEASE:-0}" = 1 ]; then
    if [ "${#failures[@]}" -gt 0 ]; then
        echo "release bars not run: failed: ${failures[*]}"
    else
        for level in $configurations; do
            step "release-$level" release_level "$level"
        done
    fi
fi

echo
for level in $configurations; do
    [ -f "build/signoff/$level/report.json" ] && \
        echo "$level: $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$level/report.json")"
    [ -f "build/signoff/$level.release/report.json" ] && \
        echo "$level release: $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$level.release/report.json")"
done
if [ "${#failures[@]}" -gt 0 ]; then
    echo "signoff: failed: ${failures[*]}"
    exit 1
fi
echo "signoff: every step passed"
