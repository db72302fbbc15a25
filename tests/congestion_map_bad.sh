#!/usr/bin/env bash
# ============================================================================
# congestion_map_bad.sh  Congestion map must reject a report it cannot read
# ============================================================================
# Usage: tests/congestion_map_bad.sh ROUTED_DEF CONGESTION_REPORT
set -euo pipefail

routed=${1:?routed DEF}
report=${2:?congestion report}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$(dirname "$0")/.."

# One entry without its capacity line
awk '/comment: capacity/ && !done { done = 1; next } { print }' "$report" > "$work/cut.rpt"
if cmp -s "$report" "$work/cut.rpt"; then
  echo "congestion_map_bad: the report has no entry to cut"
  exit 1
fi
set +e
python3 scripts/congestion_map.py --def "$routed" --report "$work/cut.rpt" --settings flow/settings.tcl \
  --png "$work/map.png" > "$work/cut.log" 2>&1
status=$?
set -e
if [ "$status" -ne 2 ] || ! grep -q "entries, .* parsed" "$work/cut.log"; then
  echo "congestion_map_bad: a cut entry was not rejected (exit $status)"
  cat "$work/cut.log"
  exit 1
fi
echo "congestion_map_bad: a cut entry is rejected as expected"
