#!/usr/bin/env bash
# the project's test command: sign-off groups that need no layout (coverage among them), the lock of the
# 1.2 GHz grade's configurations, the RTL bench at four clk periods, the policer's flow through global
# placement, equivalence, early sign-off, the floorplan checker, every level routed with the own checks of the
# final layouts, the B0 ECO with its frozen cells and the same checks, the steppings C0 and C1, and R2's placed
# floorplan with its outline and partition checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
listed=0
failures=()

listed_miss() {
    [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    elif listed_miss "$name"; then
        listed=$((listed + 1))
        echo "miss  $name ($((SECONDS - start)) s), listed in signoff/pending"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
}

levels="fp_policer fp_packer fernleaf_pol"

# The mutant check reads only the RTL and the bench, so it runs beside every other step and is judged at the end.
(
    signoff run signoff/fernleaf_pol.toml -j "$jobs" --only mutants --out build/signoff/fernleaf_pol.mutants \
        > "$logs/mutants.run.log" 2>&1
    echo $? > "$logs/mutants.status"
) &
mutants=$!
mutants_start=$SECONDS

for level in $levels; do
    step "function-$level" signoff run "signoff/$level.toml" -j "$jobs" --only lock,design,bench,coverage --out "build/signoff/$level.function"
done

# the 1.2 GHz grade: its configurations against the lock and as their generator writes them
for level in $levels; do
    step "lock-${level}_1200" signoff run "signoff/${level}_1200.toml" -j "$jobs" --only lock --out "build/signoff/${level}_1200.lock"
done
step grade-configs make check-grade-configs
step grade-configs-bad make check-grade-configs-bad

# the reset runs of the RTL bench from random start states, and a reset fault that they must catch
step bench-reset make bench-reset
step bench-reset-bad make bench-reset-bad

# the run list at four clk periods and three seeds, and the bench's own APB check on its old sequencing
step bench-periods make bench-periods-ci BENCH_JOBS="$jobs"
step bench-protocol-bad make bench-protocol-bad


step flow-policer make ci-flow
step equivalence-policer make equivalence LEVEL=fp_policer
step floorplan-policer make check-floorplan LEVEL=fp_policer

step flow-all make place-all final-views sram-view route-top build/fernleaf_pol/final.def
for level in fp_packer fernleaf_pol; do
    step "floorplan-$level" make check-floorplan LEVEL="$level"
done
for level in $levels; do
    step "early-$level" signoff run "signoff/$level.toml" -j "$jobs" --early "build/$level/5_place.def"
done

# own checks of the final layouts, and of the workload that the top's bench run printed
step bump-sources make check-bump-sources
# Flat timing is judged against each level's whole sign-off run, which only make signoff makes, so CI
# skips it and its faulty cases.
for check in scan-shift-all reset-check-all check-layout-all clock-slew-all boundary-skew; do
    step "$check" make "$check"
done
step workload make check-workload WORKLOAD_LOG="build/signoff/fernleaf_pol.function/bench/run.test=workload,seed=1.log"

# each own check refuses a faulty case
for check in scan-shift reset-check check-layout clock-slew boundary-skew; do
    step "$check-bad" make "$check-bad"
done
step check-bump-sources-bad make check-bump-sources-bad
step check-workload-bad make check-workload-bad WORKLOAD_LOG="build/signoff/fernleaf_pol.function/bench/run.test=workload,seed=1.log"

# B0: the ECO on every routed level, its frozen cells and 3% goal, and the own checks on its layouts
step b0 make b0
# The top's limits also bound the workload's figures, so its goals need the bench.
for level in $levels; do
    groups=lock,placement,frozen,goals
    [ "$level" = fernleaf_pol ] && groups="$groups,bench"
    step "frozen-${level}_b0" signoff run "signoff/${level}_b0.toml" -j "$jobs" --only "$groups" \
        --out "build/signoff/${level}_b0.frozen"
done
step b0-constraints-bad make check-b0-constraints-bad
step b0-checks make b0-checks WORKLOAD_LOG="build/signoff/fernleaf_pol.function/bench/run.test=workload,seed=1.log" \
    B0_CHECKS="check-b0-constraints scan-shift-all reset-check-all check-layout-all clock-slew-all boundary-skew check-workload"

# C0 and C1: the spares on every routed B0 level with their distance check and its faulty case, the packer's
# metal-only change with its frozen base layers and equivalence, and the bench under C1's switch
step stepping-configs make check-stepping-configs
step stepping-configs-bad make check-stepping-configs-bad
step c0 make c0
step spare-distance make spare-distance-all
step spare-distance-bad make spare-distance-bad
for level in $levels; do
    step "frozen-${level}_c0" signoff run "signoff/${level}_c0.toml" -j "$jobs" --only lock,placement,frozen \
        --out "build/signoff/${level}_c0.frozen"
done
step c1 make c1
step c1-top make check-c1-top
step c1-top-bad make check-c1-top-bad
step "frozen-fp_packer_c1" signoff run signoff/fp_packer_c1.toml -j "$jobs" --only lock,placement,frozen,equiv \
    --out build/signoff/fp_packer_c1.frozen
step bench-c1 make bench-c1 BENCH_JOBS="$jobs"
step bench-c1-bad make bench-c1-bad BENCH_JOBS="$jobs"

# R2: its top placed around C1's partitions, with its configuration's early run, the outline and channel checks and
# their faulty cases on the placed floorplan, and the partition files it reads against C1's. CI makes no whole
# sign-off run, so the files that the partitions' runs judged are left out of that check.
r2_placed=build/r2/flow/fernleaf_pol/5_place
step r2-place make r2-place r2-partitions build/r2/fernleaf_pol/blocks/fp_policer.lef build/r2/fernleaf_pol/blocks/fp_packer.lef
step early-fernleaf_pol_r2 signoff run signoff/fernleaf_pol_r2.toml -j "$jobs" --early "$r2_placed.def"
step r2-floorplan make r2-check-floorplan
step r2-floorplan-bad make r2-check-floorplan-bad
step r2-layout-outline make r2-check-layout-outline R2_LAYOUT="$r2_placed.odb"
step r2-layout-outline-bad make r2-check-layout-outline-bad R2_LAYOUT="$r2_placed.odb"
step r2-partitions make check-r2-partitions R2_PARTITION_GROUPS=abstracts,copies,views
step r2-partitions-bad make check-r2-partitions-bad R2_PARTITION_GROUPS=abstracts,copies,views

wait $mutants
echo "mutants ran for $((SECONDS - mutants_start)) s beside the steps above"
step mutants bash -c "cat '$logs/mutants.run.log'; exit \$(cat '$logs/mutants.status' 2>/dev/null || echo 1)"

echo
[ "$listed" -gt 0 ] && echo "$listed listed misses (signoff/pending)"
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
