#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove one netlist equal to the RTL
# ============================================================================
set -euo pipefail

usage="usage: equiv.sh TOP NETLIST STAGES_DIR WORK_DIR RTL_FILE..."
[ $# -ge 5 ] || { echo "$usage" >&2; exit 2; }
top=$1
netlist=$2
stages=$3
shift 3

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with its inputs in in/.
work=$(realpath -m "$1")
shift
rtl=("$@")

rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=()
for library in ${EQUIV_LIBS:?}; do
  lib_args+=(--lib "$library")
done
box_args=()
for module in ${EQUIV_BLACKBOXES:-}; do
  box_args+=(--blackbox "$module")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------

# The chains drive scan_out after stitching, which the RTL ties low, so the
# port becomes a plain wire in this copy.
TOP=$top perl -0pe '
  s{(module\s+$ENV{TOP}\s*\()(.*?)(\);)}{
    $1 . join(", ", grep { $_ ne "scan_out" } split(/\s*,\s*/, $2 =~ s/^\s+|\s+$//gr)) . $3
  }se;
  s{^(\s*)output(\s*\[\d+:0\])?\s*scan_out;}{$1wire$2 scan_out;}m;
' "$netlist" > "$work/in/net.v"
if grep -Eq '^ *output( *\[[0-9]+:0\])? *scan_out;' "$work/in/net.v"; then
  echo "equiv.sh: scan_out is still a port of the netlist copy" >&2
  exit 2
fi

# The stage copies get the black boxes appended, or the checker cannot read
# a stage that instantiates one and drops every hint.
cp -r "$stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/ref.v.boxes" >> "$stage"
done

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quote() {
  local list=""
  for word in "$@"; do
    list+="${list:+, }'$word'"
  done
  echo "$list"
}

script_dir=$(dirname "$(realpath "$0")")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote ${EQUIV_LIBS})|" \
    -e "s|@CLOCKS@|$(quote ${EQUIV_CLOCKS:?})|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-900}|" \
    "$script_dir/equiv_job.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
grep -E 'Verdict|differ' equiv.out | tail -5 || true
echo "equiv.sh: $top $netlist exit $status in $(( $(date +%s) - start )) s"
exit $status
