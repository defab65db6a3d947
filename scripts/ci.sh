#!/usr/bin/env bash
# the project's test command: sign-off groups that need no layout, the policer's flow
# through global placement, equivalence, early sign-off and the floorplan checker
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

for level in $levels; do
    step "function-$level" signoff run "signoff/$level.toml" -j "$jobs" --only lock,design,bench --out "build/signoff/$level.function"
done

step mutants signoff run signoff/fernleaf_pol.toml -j "$jobs" --only mutants --out build/signoff/fernleaf_pol.mutants

step flow-policer make ci-flow
step equivalence-policer make equivalence LEVEL=fp_policer
step floorplan-policer make check-floorplan LEVEL=fp_policer

step flow-all make place-all final-views sram-view
for level in fp_packer fernleaf_pol; do
    step "floorplan-$level" make check-floorplan LEVEL="$level"
done
for level in $levels; do
    step "early-$level" signoff run "signoff/$level.toml" -j "$jobs" --early "build/$level/5_place.def"
done

echo
[ "$listed" -gt 0 ] && echo "$listed listed misses (signoff/pending)"
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
