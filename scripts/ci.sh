#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >> "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# Lock and sources
step lock            signoff lock
step model-check     make model-check

# Bench, coverage and mutants of both levels run beside the layout steps.
# The mutant runs take most of CI's time and the layout steps only the
# first few minutes, so the two levels share every core, three fifths to
# the top, whose mutants take longer. CI_CORES sets a smaller share on a
# shared host.
cores=${CI_CORES:-$(nproc)}
top_jobs=$(( (3 * cores + 4) / 5 ))
cluster_jobs=$(( cores > top_jobs ? cores - top_jobs : 1 ))

function_checks=lock,design,bench,coverage,mutants
signoff run signoff/ltr_top.toml --only $function_checks -j $top_jobs --out "$out/ltr_top-function" \
  > "$out/top-function.log" 2>&1 &
top_function=$!
signoff run signoff/ltr_cluster.toml --only $function_checks -j $cluster_jobs --out "$out/ltr_cluster-function" \
  > "$out/cluster-function.log" 2>&1 &
cluster_function=$!

# Partition through global placement
step cluster-place   make LEVEL=ltr_cluster place
step cluster-check   make LEVEL=ltr_cluster check
step cluster-check-bad make check-fail
step cluster-equiv   make LEVEL=ltr_cluster equiv STAGE=place
step cluster-xcheck  make LEVEL=ltr_cluster xcheck
step cluster-scan    make LEVEL=ltr_cluster scan-shift

# Top through placement on the partition's views, for its port buffers
step cluster-views   make LEVEL=ltr_cluster views
step top-place       make LEVEL=ltr_top place
step top-check       make LEVEL=ltr_top check
step top-check-bad   make check-fail-top

# Early sign-off of every level at the build grade, whose views CI writes.
# The function checks above read no constraints, so they run once.
step cluster-early   make LEVEL=ltr_cluster early
step top-early       make LEVEL=ltr_top early

step top-function     wait $top_function
step cluster-function wait $cluster_function

# Patched copy of the top's ECO and its bench on RTL. Its coverage,
# mutants and layout are left to make signoff.
step eco-sources      make eco-sources
step eco-sources-bad  make eco-sources-fail
step eco-checks-bad   make eco-wiring-fail eco-spare-map-fail eco-clock-coupling-fail
step eco-bench        signoff run signoff/ltr_top_eco.toml --only bench -j "$cores" --out "$out/ltr_top_eco-bench"
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$out/top-function.log" "$out/cluster-function.log"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
