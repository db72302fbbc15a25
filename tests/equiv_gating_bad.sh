#!/usr/bin/env bash
# ============================================================================
# equiv_gating_bad.sh  Gating proof must reject an inverted gate enable
# ============================================================================
# Usage: tests/equiv_gating_bad.sh WORK RTL_DIR FILE [MAKE_VARIABLES]
set -euo pipefail

work=$(realpath -m "$1")
rtl=$(realpath "$2")
file=$3
shift 3
cd "$(dirname "$0")/.."

rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl" "$work/rtl"
sed "s|^rtl/|$work/rtl/|" "$rtl/files.f" > "$work/files.f"

# Invert the enable of the first clock gate in FILE
gate=$(awk '/clock_gate +u_/ { for (i = 1; i <= NF; i++) if ($i ~ /^u_/) name = $i }
            /^ *\.enable *\(/ { print name; exit }' "$rtl/$file")
sed -E -i '0,/^ *\.enable *\(/{s/^( *\.enable *\()(.*)\)(,?) *$/\1!(\2))\3/}' "$work/rtl/$file"
if [ -z "$gate" ] || cmp -s "$rtl/$file" "$work/rtl/$file"; then
  echo "equiv_gating_bad: no clock gate enable found in $file"
  exit 1
fi
diff "$rtl/$file" "$work/rtl/$file" || true

# The reference still comes from the unchanged RTL
set +e
env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory equiv-gating BUILD="$work/build" \
  RTL_LIST="$work/files.f" GATING_RTL_DIR="$rtl" "$@" > "$work/make.log" 2>&1
status=$?
set -e
cat "$work/make.log"

# Each netlist must still match its own RTL, so that only the gating proof
# can fail. With a difference, the checker may end that proof with no answer
# (exit 2) rather than a trace (exit 1), since it then leaves the gates
# unpaired. Exit 2 counts only where it found differing points.
reports=$work/build/equiv_gating
for job in rtl_2_0 rtl_1_1; do
  if ! grep -q '"exit_code":0' "$reports/$job.json" 2>/dev/null; then
    echo "equiv_gating_bad: FAIL, the $job proof did not pass, so the test shows nothing"
    exit 1
  fi
done
found=$(grep -o '"failing_found":[0-9]*' "$reports/gating.json" 2>/dev/null | cut -d: -f2)
if [ "$status" -eq 0 ] || grep -q '"exit_code":0' "$reports/gating.json" 2>/dev/null; then
  echo "equiv_gating_bad: FAIL, the gating proof passed with $gate inverted"
  exit 1
fi
if ! grep -q '"exit_code":1' "$reports/gating.json" 2>/dev/null && \
   { ! grep -q '"exit_code":2' "$reports/gating.json" || [ "${found:-0}" -eq 0 ]; }; then
  echo "equiv_gating_bad: FAIL, the gating proof ended without finding a difference"
  exit 1
fi
echo "equiv_gating_bad: $gate with its enable inverted in $file failed the gating proof, $found points differ"
grep -h -o 'Verdict: .*' "$reports/gating.log" | cut -c1-160
