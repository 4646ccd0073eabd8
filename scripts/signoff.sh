#!/usr/bin/env bash
# ============================================================================
# signoff.sh : clean build, sign-off and own checks of every level
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/checks/run
cores=${SIGNOFF_CORES:-4}

# The grades come from the Makefile. Each layout is built once, at the
# build grade, and signed off and checked at every grade, the build grade
# first.
grades=${GRADES:?run this script through make signoff}
build_grade=${BUILD_GRADE:?run this script through make signoff}
order="$build_grade"
for grade in $grades; do
  [ "$grade" = "$build_grade" ] || order="$order $grade"
done
last_grade=${order##* }

# A development run after a layout change passes --record here, so that its
# figures become the record that the release run is held to.
extra=${SIGNOFF_ARGS:-}

# Steps in the background count too, so every step appends its verdict to
# one list.
verdicts=$out/steps.txt

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" >> "$verdicts"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" >> "$verdicts"
  fi
  case $name in
    *-fail) ;;
    *) grep -E '^(FAIL |SIGNOFF )' "$out/$name.log" | head -20 ;;
  esac
}

signoff_run() {
  signoff run "signoff/$1.toml" -D grade="$2" -j "$cores" $extra
}

rm -rf build/checks
mkdir -p "$out"
: > "$verdicts"

# ----------------------------------------------------------------------------
# Layout of each level from a clean build
# ----------------------------------------------------------------------------

make LEVEL=ltr_cluster clean
make LEVEL=ltr_top clean
step cluster-build make LEVEL=ltr_cluster final views-grades gds

# The partition's runs read only its own layout and views, so both grades
# go on beside the top build, and so do the ECO's sources and synthesis.
# Runs with --record all write runs/signoff.csv, so the partition's runs
# then go one after the other.
declare -A cluster_job
if [[ " $extra " == *" --record "* ]]; then
  ( for grade in $order; do step "cluster-signoff-$grade" signoff_run ltr_cluster "$grade"; done ) &
  for grade in $order; do cluster_job[$grade]=$!; done
else
  for grade in $order; do
    step "cluster-signoff-$grade" signoff_run ltr_cluster "$grade" &
    cluster_job[$grade]=$!
  done
fi

( step eco-sources make eco-sources
  step eco-synth   make eco-synth ) &
eco_synth=$!

step top-build make LEVEL=ltr_top final gds
wait "$eco_synth"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The ECO's checks run the top's targets on the ECO's folder and its
# sign-off runs.
eco_make() {
  make LEVEL=ltr_top BUILD_DIR=build/eco/ltr_top -o build/eco/ltr_top/final/ltr_top.odb \
    SIGNOFF_TOP=ltr_top_eco CHECKS_ROOT=build/checks/eco_all \
    TOP_FINAL=build/eco/ltr_top/final/ltr_top.def "$@"
}

# Checks that read no sign-off run, the grades' hold buffers and the
# partition's hold budgets among them, and the ECO's layout
independent_checks() {
  step eco-layout        make LEVEL=ltr_top eco-layout
  step top-views         make LEVEL=ltr_top views-grades
  step vt-mix            make vt-mix
  for level in ltr_cluster ltr_top; do
    for grade in $order; do
      step "$level-hold-buffers-$grade" make LEVEL=$level GRADE=$grade hold-buffers
    done
    step "$level-utilisation"     make LEVEL=$level utilisation
    step "$level-spare-map"       make LEVEL=$level spare-map
    step "$level-xcheck"          make LEVEL=$level xcheck
    step "$level-xcheck-fail"     make LEVEL=$level xcheck-fail
    step "$level-scan-shift"      make LEVEL=$level scan-shift
    step "$level-scan-shift-fail" make LEVEL=$level scan-shift-fail
  done
  for grade in $order; do
    step "ltr_cluster-hold-budget-$grade" make LEVEL=ltr_cluster GRADE=$grade hold-budget
  done
  step channel-cells       make LEVEL=ltr_top channel-cells
  step eco-equiv           make LEVEL=ltr_top equiv-eco
  step eco-wiring          make eco-wiring
  step eco-spare-map       make eco-spare-map
  step eco-vt-mix          eco_make vt-mix
  for grade in $order; do
    step "eco-hold-buffers-$grade" eco_make GRADE=$grade hold-buffers
  done
  step eco-checks-fail     make eco-sources-fail eco-wiring-fail eco-spare-map-fail eco-clock-coupling-fail
  step eco-layout-fail     make eco-layout-fail
  step bench-grade         make bench-grade
  step bench-grade-fail    make bench-grade-fail
  for level in ltr_cluster ltr_top; do
    step "$level-stage-slack" make LEVEL=$level stage-slack
  done
  step stage-slack-fail    make stage-slack-fail
}

# Checks of the partition's and the base top's runs at one grade
base_checks() {
  local grade=$1
  step "flat-timing-$grade"           make GRADE=$grade flat-timing
  step "clock-report-$grade"          make GRADE=$grade clock-report
  step "ir-share-$grade"              make GRADE=$grade ir-share
  step "ltr_top-hold-budget-$grade"   make LEVEL=ltr_top GRADE=$grade hold-budget
  step "cluster-pictures-$grade"      make LEVEL=ltr_cluster GRADE=$grade pictures
  step "top-pictures-$grade"          make LEVEL=ltr_top GRADE=$grade pictures
  if [ "$grade" = "$build_grade" ]; then
    step checks-fail make checks-fail
  fi
}

# Checks of the ECO's runs at one grade, in three streams
eco_timing() {
  step "eco-flat-timing-$1"   eco_make GRADE=$1 flat-timing
  step "eco-clock-report-$1"  eco_make GRADE=$1 clock-report
}

eco_budget() {
  step "eco-hold-budget-$1"   eco_make GRADE=$1 hold-budget
}

eco_rest() {
  step "eco-ir-share-$1"      eco_make GRADE=$1 ir-share
  step "eco-clock-nets-$1"    make GRADE=$1 eco-clock-coupling
  step "eco-pictures-$1"      eco_make GRADE=$1 IR_RUN=build/signoff/ltr_top_eco-$1/ir pictures
}

# Beside another top-level run the streams go one after the other, and the
# ECO's views of every grade follow.
eco_checks() {
  eco_timing "$1"
  eco_budget "$1"
  eco_rest "$1"
  step eco-views make eco-views
}

# ----------------------------------------------------------------------------
# Top-level sign-off, one run at a time
# ----------------------------------------------------------------------------

# A top-level run takes up to 36 GB, so only one runs at a time, and the
# checks of the runs before it go on beside it. The base top and the ECO's
# top are signed off at each grade in turn, and each run's levels check
# reads the partition's run of its grade, which must have ended.
beside=independent_checks
for grade in $order; do
  wait "${cluster_job[$grade]}" 2> /dev/null

  $beside &
  checks=$!
  step "top-signoff-$grade" signoff_run ltr_top "$grade"
  wait "$checks"

  # The base package follows the last base checks. Its hold budgets are
  # those of the steps above.
  if [ "$grade" = "$last_grade" ]; then
    ( base_checks "$grade"
      step handoff    make handoff HANDOFF_BUDGETS=
      step scan-table make scan-table ) &
  else
    base_checks "$grade" &
  fi
  checks=$!
  step "eco-signoff-$grade" signoff_run ltr_top_eco "$grade"
  wait "$checks"

  beside="eco_checks $grade"
done

# After the last run the host is free, so the ECO's last checks run side by
# side, and its package follows them.
eco_timing "$last_grade" &
eco_budget "$last_grade" &
eco_rest "$last_grade" &
wait
step eco-handoff make eco-handoff

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
echo "=== summary (logs in $out)"
cat "$verdicts"
echo
runs=0
signed=0
for grade in $order; do
  for level in cluster top eco; do
    verdict=$(grep -E '^SIGNOFF ' "$out/$level-signoff-$grade.log" 2> /dev/null | tail -1)
    echo "$level-$grade: ${verdict:-no verdict}"
    runs=$((runs + 1))
    case $verdict in
      "SIGNOFF PASS"*) signed=$((signed + 1)) ;;
    esac
  done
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
passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
if [ "$failed" -eq 0 ] && [ "$signed" -eq "$runs" ]; then
  echo "signed off: every level and the ECO passed sign-off at every grade and every own check passed"
else
  echo "not signed off"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$signed" -eq "$runs" ]
