#!/usr/bin/env bash
# ============================================================================
# gatesim.sh : four-state netlist simulation with a pass or fail verdict
# ============================================================================
set -euo pipefail

usage="usage: gatesim.sh BENCH WORK_DIR MARKER pass|fail [+PLUSARG...] -- FILE..."
[ $# -ge 6 ] || { echo "$usage" >&2; exit 2; }
bench=$1
work=$2
marker=$3
expect=$4
shift 4

plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  plusargs+=("$1")
  shift
done
[ $# -gt 1 ] || { echo "$usage" >&2; exit 2; }
shift

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mkdir -p "$work"
: > "$work/files.f"
echo "+incdir+$work" >> "$work/files.f"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "gatesim.sh: $file is missing" >&2
    exit 2
  fi
  echo "$file" >> "$work/files.f"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Zero delay, timing checks off
start=$(date +%s)
status=0
poppy sim -f "$work/files.f" --top "$bench" -nospecify --seed 1 \
  --threads "${THREADS:-4}" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(ERROR|checked|chain) |$marker (PASS|FAIL)" "$work/sim.log" | head -60 || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# An expected failure must come from the bench's own check, never from a
# build error or a missing file.
verdict=$(grep -Eo "^$marker (PASS|FAIL)" "$work/sim.log" | tail -1 || true)
case "$expect:$status:$verdict" in
  "pass:0:$marker PASS")
    echo "gatesim.sh: $bench ${plusargs[*]} passed in $seconds s"
    ;;
  fail:[1-9]*:"$marker FAIL")
    echo "gatesim.sh: $bench ${plusargs[*]} failed as expected in $seconds s"
    ;;
  *)
    echo "gatesim.sh: $bench ${plusargs[*]} expected to $expect, exit $status, '${verdict:-no verdict}'; see $work/sim.log" >&2
    exit 1
    ;;
esac
