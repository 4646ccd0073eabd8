#!/usr/bin/env bash
# ============================================================================
# signoff.sh : clean build, sign-off and own checks of every level
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/checks/run
cores=${SIGNOFF_CORES:-4}

# A development run after a layout change passes --record here, so that its
# figures become the record that the release run is held to.
extra=${SIGNOFF_ARGS:-}
passed=0
failed=0
results=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    results+=("PASS  $name ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - start)) s)")
  fi
  case $name in
    *-fail) ;;
    *) grep -E '^(FAIL |SIGNOFF )' "$out/$name.log" | head -20 ;;
  esac
}

rm -rf build/checks
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Layout of each level from a clean build
# ----------------------------------------------------------------------------

make LEVEL=ltr_cluster clean
make LEVEL=ltr_top clean
step cluster-build make LEVEL=ltr_cluster final views gds

# ----------------------------------------------------------------------------
# Sign-off command, one whole run at a time
# ----------------------------------------------------------------------------

# The partition's run reads only its own finished layout, so it goes on
# while the top is built. The top's run follows it, since its levels check
# reads the partition's run, and it needs the host's memory alone.
echo "=== cluster-signoff, in the background"
signoff run signoff/ltr_cluster.toml -j "$cores" $extra > "$out/cluster-signoff.log" 2>&1 &
cluster_signoff=$!
cluster_start=$SECONDS
step top-build make LEVEL=ltr_top final gds
if wait $cluster_signoff; then
  passed=$((passed + 1))
  results+=("PASS  cluster-signoff ($((SECONDS - cluster_start)) s, beside top-build)")
else
  failed=$((failed + 1))
  results+=("FAIL  cluster-signoff ($((SECONDS - cluster_start)) s, beside top-build)")
fi
grep -E '^(FAIL |SIGNOFF )' "$out/cluster-signoff.log" | head -20

step top-signoff signoff run signoff/ltr_top.toml -j "$cores" $extra

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step flat-timing  make flat-timing
step clock-report make clock-report
step vt-mix       make vt-mix
step ir-share     make ir-share
for level in ltr_cluster ltr_top; do
  step "$level-hold-buffers"    make LEVEL=$level hold-buffers
  step "$level-hold-budget"     make LEVEL=$level hold-budget
  step "$level-utilisation"     make LEVEL=$level utilisation
  step "$level-spare-map"       make LEVEL=$level spare-map
  step "$level-xcheck"          make LEVEL=$level xcheck
  step "$level-xcheck-fail"     make LEVEL=$level xcheck-fail
  step "$level-scan-shift"      make LEVEL=$level scan-shift
  step "$level-scan-shift-fail" make LEVEL=$level scan-shift-fail
done
step checks-fail make checks-fail
step channel-cells    make LEVEL=ltr_top channel-cells
step cluster-pictures make LEVEL=ltr_cluster pictures
step top-pictures     make LEVEL=ltr_top pictures
step handoff          make handoff
step scan-table       make scan-table

# ----------------------------------------------------------------------------
# ECO of the top
# ----------------------------------------------------------------------------

# The ECO changes the routed top of this run in its metal alone. Its own
# checks run the top's targets on the ECO's folder, with a sign-off folder
# whose top is the ECO's run.
step eco-sources make eco-sources
step eco-synth   make eco-synth
step eco-layout  make LEVEL=ltr_top eco-layout
step eco-signoff signoff run signoff/ltr_top_eco.toml -j "$cores" $extra

mkdir -p build/signoff-eco
ln -sfn ../signoff/ltr_cluster build/signoff-eco/ltr_cluster
ln -sfn ../signoff/ltr_top_eco build/signoff-eco/ltr_top
eco_checks() {
  make LEVEL=ltr_top BUILD_DIR=build/eco/ltr_top -o build/eco/ltr_top/final/ltr_top.odb \
    SIGNOFF_DIR=build/signoff-eco CHECKS_DIR=build/checks/eco_all \
    TOP_FINAL=build/eco/ltr_top/final/ltr_top.def "$@"
}
step eco-equiv         make LEVEL=ltr_top equiv-eco
step eco-wiring        make eco-wiring
step eco-clock-nets    make eco-clock-coupling
step eco-spare-map     make eco-spare-map
step eco-flat-timing   eco_checks flat-timing
step eco-clock-report  eco_checks clock-report
step eco-vt-mix        eco_checks vt-mix
step eco-ir-share      eco_checks ir-share
step eco-hold-buffers  eco_checks hold-buffers
step eco-hold-budget   eco_checks hold-budget
step eco-checks-fail   make eco-sources-fail eco-wiring-fail eco-spare-map-fail eco-clock-coupling-fail
step eco-layout-fail   make eco-layout-fail
step eco-pictures      make LEVEL=ltr_top BUILD_DIR=build/eco/ltr_top -o build/eco/ltr_top/final/ltr_top.odb \
                         IR_RUN=build/signoff/ltr_top_eco/ir pictures
step eco-handoff       make eco-handoff

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
echo "=== summary (logs in $out)"
printf '%s\n' "${results[@]}"
echo
verdicts=0
for level in cluster top eco; do
  verdict=$(grep -E '^SIGNOFF ' "$out/$level-signoff.log" | tail -1)
  echo "$level: ${verdict:-no verdict}"
  case $verdict in
    "SIGNOFF PASS"*) verdicts=$((verdicts + 1)) ;;
  esac
done
echo
# Expected failures of the failing cases are left out.
for log in "$out"/*.log; do
  case $log in
    *-fail.log) ;;
    *) grep -hE '^FAIL ' "$log" ;;
  esac
done
echo
if [ "$failed" -eq 0 ] && [ "$verdicts" -eq 3 ]; then
  echo "signed off: every level and the ECO passed sign-off and every own check passed"
else
  echo "not signed off"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$verdicts" -eq 3 ]
