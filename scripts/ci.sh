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
  if "$@" > "$out/$name.log" 2>&1; then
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
step top-function    signoff run signoff/ltr_top.toml --only lock,design,bench${CI_MUTANTS:+,mutants} --out "$out/ltr_top-function"
step cluster-function signoff run signoff/ltr_cluster.toml --only lock,design,bench${CI_MUTANTS:+,mutants} --out "$out/ltr_cluster-function"
step model-check     make model-check

# Partition through global placement
step cluster-place   make LEVEL=ltr_cluster place
step cluster-check   make LEVEL=ltr_cluster check
step cluster-check-bad make check-fail
step cluster-equiv   make LEVEL=ltr_cluster equiv STAGE=place
step cluster-xcheck  make LEVEL=ltr_cluster xcheck
step cluster-scan    make LEVEL=ltr_cluster scan-shift

# Early sign-off of every level
step cluster-early   make LEVEL=ltr_cluster early
step top-early       make LEVEL=ltr_top early-synth

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
