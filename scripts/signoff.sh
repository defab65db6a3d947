#!/usr/bin/env bash
# every level of a speed grade rebuilt to GDS, the whole sign-off run at each level, then the project's own checks
# of the final layouts; for the 1.1 GHz grade A0, the B0 ECO and, beside them, the steppings C0 and C1 and
# derivative R2. GRADE=1200 takes the 1.2 GHz grade alone. RELEASE=1 runs both grades side by side, hands off both
# and runs the release bars at all fifteen configurations.
# The summary lists every step, and any failure fails the whole.
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-}
release=${RELEASE:-0}
# RELEASE_PART=released takes A0, B0 and the 1.2 GHz grade alone, and RELEASE_PART=steppings C0, C1 and R2 alone,
# for a release split by stepping, each part from a clean clone of one commit.
part=${RELEASE_PART:-all}
case $part in
    all | released | steppings) ;;
    *) echo "RELEASE_PART is all, released or steppings, not $part"; exit 2 ;;
esac
export THREADS=${THREADS:-4}

# The checks take their layouts, constraints and sign-off runs from the GRADE of each make below, so the roots
# and suffixes that the make which started this script exports for its own grade must not reach them.
unset LAYOUT_ROOT FLOW_ROOT SDC_SUFFIX SIGNOFF_SUFFIX

# a step that fails under a row of its own name in signoff/pending is a listed miss, and fails nothing
listed_miss() {
    [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass  $name ($((SECONDS - start)) s)"
    elif listed_miss "$name"; then
        echo "$name" >> "$logs/missed"
        echo "miss  $name ($((SECONDS - start)) s), listed in signoff/pending"
        tail -n 4 "$logs/$name.log" | sed 's/^/      /'
    else
        echo "$name" >> "$logs/failed"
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

# one grade: empty for 1.1 GHz with its B0 ECO, or 1200
grade_chain() {
    local grade="$1" suffix="" root=build
    if [ -n "$grade" ]; then
        suffix=_$grade
        root=build/$grade
    fi
    local g="GRADE=$grade"
    logs=build/signoff_logs$suffix
    rm -rf "$logs"
    mkdir -p "$logs"

    if [ -n "$grade" ]; then
        step layouts make $g route-all final-views sram-view route-top $root/fernleaf_pol/final.def
    else
        # One make builds every layout of A0, B0, C0, C1 and R2 before the steppings' runs fork, since two makes
        # at once would rewrite the same stage stamps.
        steppings_layouts=(c0 c1 r2 r2-partitions)
        [ "$part" = released ] && steppings_layouts=()
        step layouts make $g route-all final-views sram-view route-top $root/fernleaf_pol/final.def b0 \
            "${steppings_layouts[@]}"
        if [ "$part" = steppings ]; then
            steppings_chain
            step bench-c1 make bench-c1
            step bench-c1-bad make bench-c1-bad
            [ "$release" = 1 ] || step handoff make handoff HANDOFF=build/handoff HANDOFF_GRADES=1100 HANDOFF_REVISIONS="c0 c1 r2"
            return
        fi
        steppings=
        if [ "$part" = all ]; then
            steppings_chain &
            steppings=$!
        fi
    fi
    step bump-sources make $g check-bump-sources

    signoff_levels "fp_policer$suffix" "fp_packer$suffix" "fernleaf_pol$suffix"

    # the RTL bench's reset runs and period sweep serve both grades, and run once in a release
    if [ "$release" != 1 ] || [ -z "$grade" ]; then
        step bench-reset make bench-reset
        step bench-reset-bad make bench-reset-bad
        step bench-periods make bench-periods
        step bench-protocol-bad make bench-protocol-bad
    fi
    step scan-shift make $g scan-shift-all
    step reset-check make $g reset-check-all
    step flat-timing make $g flat-timing
    step boundary-skew make $g boundary-skew
    step clock-slew make $g clock-slew-all
    step layout-checks make $g check-layout-all
    step workload make $g check-workload

    # each own check refuses a faulty case
    for check in scan-shift reset-check check-layout clock-slew flat-timing boundary-skew check-workload check-bump-sources; do
        step "$check-bad" make $g "$check-bad"
    done

    # B0: the ECO on each routed level, its whole sign-off run at each level, and the own checks again
    if [ -z "$grade" ]; then
        signoff_levels fp_policer_b0 fp_packer_b0 fernleaf_pol_b0
        step b0-checks make b0-checks
        step b0-constraints-bad make check-b0-constraints-bad
        if [ -n "$steppings" ]; then
            step bench-c1 make bench-c1
            step bench-c1-bad make bench-c1-bad
            wait $steppings
        fi
    fi

    # the hand-off views of the grade, with their own checks and faulty cases, unless a release hands off both
    if [ "$release" != 1 ]; then
        step handoff make handoff HANDOFF=build/handoff$suffix HANDOFF_GRADES="${grade:-1100}"
    fi
}

# C0 and C1 on the routed B0 layouts, beside A0 and B0: the spares and C0's repair round, C0's sign-off runs and
# own checks, then the packer's metal-only change and C1's runs, and R2's top around C1's partitions with its run
# and own checks
steppings_chain() {
    signoff_levels fp_policer_c0 fp_packer_c0 fp_packer_c1
    step spare-distance-bad make spare-distance-bad
    step c1-top make check-c1-top
    step c1-top-bad make check-c1-top-bad
    signoff_levels fernleaf_pol_c0 fernleaf_pol_c1 fernleaf_pol_r2
    step c0-checks make c0-checks
    step r2-checks make r2-checks
}

# whole runs of the levels given, side by side when the steppings run alone and one at a time beside the other
# chains, where six runs at once ran out of memory
signoff_levels() {
    local runs=()
    for level in "$@"; do
        if [ "$part" = steppings ]; then
            step "signoff-$level" signoff_level "$level" &
            runs+=($!)
        else
            step "signoff-$level" signoff_level "$level"
        fi
    done
    [ ${#runs[@]} -eq 0 ] || wait "${runs[@]}"
}


verdicts() {
    for level in "$@"; do
        [ -f "build/signoff/$level/report.json" ] && \
            echo "$level: $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$level/report.json")"
        [ -f "build/signoff/$level.release/report.json" ] && \
            echo "$level release: $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$level.release/report.json")"
    done
    return 0
}

release_level() {
    local level="$1"
    signoff run "signoff/$level.toml" --release --out "build/signoff/$level.release" || return 1
    grep -qE '"verdict": "PASS"' "build/signoff/$level.release/report.json"
}

released_configurations="fp_policer fp_packer fernleaf_pol fp_policer_b0 fp_packer_b0 fernleaf_pol_b0"
steppings_configurations="fp_policer_c0 fp_packer_c0 fernleaf_pol_c0 fp_packer_c1 fernleaf_pol_c1 fernleaf_pol_r2"
grade_configurations="fp_policer_1200 fp_packer_1200 fernleaf_pol_1200"
case $part in
    all) a0_configurations="$released_configurations $steppings_configurations" ;;
    released) a0_configurations=$released_configurations ;;
    steppings) a0_configurations=$steppings_configurations; grade_configurations= ;;
esac

if [ "$release" != 1 ]; then
    grade_chain "$grade"
    echo
    if [ -n "$grade" ]; then verdicts $grade_configurations; else verdicts $a0_configurations; fi
    if [ -s "$logs/failed" ]; then
        echo "signoff: failed: $(tr '\n' ' ' < "$logs/failed")"
        exit 1
    fi
    if [ -s "$logs/missed" ]; then
        echo "signoff: every step passed but the listed misses: $(tr '\n' ' ' < "$logs/missed")"
        exit 0
    fi
    echo "signoff: every step passed"
    exit 0
fi

# A release: both grades side by side, each at THREADS, then the hand-off of both and the release bars at
# every configuration, the tops with the small packers and then the policers, each into a folder of its own
# beside the runs above.
make sram-view > /dev/null
rm -f build/signoff_chain_1200.log build/signoff_logs_1200/failed build/signoff_logs_1200/missed
grade_chain "" > build/signoff_chain.log 2>&1 &
first=$!
second=
if [ "$part" != steppings ]; then
    grade_chain 1200 > build/signoff_chain_1200.log 2>&1 &
    second=$!
fi
wait $first $second
cat build/signoff_chain.log
if [ -n "$second" ]; then
    echo
    cat build/signoff_chain_1200.log
fi

logs=build/signoff_logs_release
rm -rf "$logs"
mkdir -p "$logs"
failed=$(cat build/signoff_logs/failed build/signoff_logs_1200/failed 2>/dev/null | tr '\n' ' ')
if [ -n "$failed" ]; then
    echo
    echo "hand-off and release bars not run: failed: $failed"
    verdicts $a0_configurations $grade_configurations
    exit 1
fi
echo
case $part in
    all) step handoff make handoff ;;
    released) step handoff make handoff HANDOFF_REVISIONS="a0 b0 1200" ;;
    steppings) step handoff make handoff HANDOFF_GRADES=1100 HANDOFF_REVISIONS="c0 c1 r2" ;;
esac

if [ ! -s "$logs/failed" ]; then
    for group in "fernleaf_pol fernleaf_pol_b0 fernleaf_pol_1200 fp_packer fp_packer_b0 fp_packer_1200" \
            "fernleaf_pol_c0 fernleaf_pol_c1 fp_packer_c0" "fp_packer_c1 fp_policer_c0 fernleaf_pol_r2" \
            "fp_policer fp_policer_b0 fp_policer_1200"; do
        for level in $group; do
            [[ " $a0_configurations $grade_configurations " == *" $level "* ]] || continue
            step "release-$level" release_level "$level" &
        done
        wait
    done
fi

echo
verdicts $a0_configurations $grade_configurations
if [ -s "$logs/failed" ]; then
    echo "release: failed: $(tr '\n' ' ' < "$logs/failed")"
    exit 1
fi
missed=$(cat build/signoff_logs/missed build/signoff_logs_1200/missed "$logs/missed" 2>/dev/null | tr '\n' ' ')
if [ -n "$missed" ]; then
    echo "release: every step passed but the listed misses: $missed"
    exit 0
fi
echo "release: every step passed"
