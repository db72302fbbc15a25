#!/usr/bin/env bash
# ============================================================================
# skew_report_bad.sh  Skew report must reject broken clock trees
# ============================================================================
# Usage: LAYOUT="COMMAND" tests/skew_report_bad.sh CTS_DATABASE WORK_DIR
set -euo pipefail

database=$(realpath "${1:?clock tree database}")
work=${2:?work folder}
layout=${LAYOUT:?command that runs a layout script}
rm -rf "$work" && mkdir -p "$work" && work=$(realpath "$work")
cd "$(dirname "$0")/.."
misses=0

# run_report NAME DATABASE [VARIABLE=VALUE ...]
run_report() {
  local name=$1 input=$2
  shift 2
  set +e
  env DATABASE="$input" CORNER=slow REPORT="$work/$name.rpt" "$@" $layout scripts/skew_report.tcl > "$work/$name.log" 2>&1
  status=$?
  set -e
}

# expect_failure NAME PATTERN [TEXT], TEXT to be found as written in the line
expect_failure() {
  if [ "$status" -ne 0 ] && grep "skew_report: FAIL $2" "$work/$1.rpt" 2>/dev/null | grep -qF -- "${3:-}"; then
    echo "skew_report_bad: $1: rejected as expected"
  else
    echo "skew_report_bad: $1: not rejected (exit $status)"
    tail -5 "$work/$1.log"
    misses=$((misses + 1))
  fi
}

skew_of() {
  sed -n 's/^clk_core skew \([0-9.]*\) ns.*/\1/p' "$work/$1.rpt"
}

# ----------------------------------------------------------------------------
# Unchanged database
# ----------------------------------------------------------------------------
# Its verdict is shown, not judged, but it must reach one with every
# register clocked.
run_report good "$database"
grep "^clk_core skew\|skew_report:" "$work/good.rpt" | sed 's/^/skew_report_bad: good: /'
if ! grep -q "^clk_core skew" "$work/good.rpt" || grep -q "without a clock\|no register" "$work/good.rpt"; then
  echo "skew_report_bad: good: no usable verdict (exit $status)"
  exit 1
fi
good_skew=$(skew_of good)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
for fault in late_leaf open_clock; do
  env DATABASE="$database" FAULT=$fault OUTPUT="$work/$fault.odb" $layout tests/skew_report_bad.tcl \
    > "$work/${fault}_edit.log" 2>&1 || { echo "skew_report_bad: $fault: edit failed"; tail -5 "$work/${fault}_edit.log"; exit 1; }
  grep "^fault:" "$work/${fault}_edit.log" | sed "s/^/skew_report_bad: $fault: /"
done

run_report late_leaf "$work/late_leaf.odb"
expect_failure late_leaf "clk_core skew .* is above"
late_skew=$(skew_of late_leaf)
if [ -z "$late_skew" ] || ! awk -v late="$late_skew" -v good="$good_skew" 'BEGIN { exit !(late >= good + 0.5) }'; then
  echo "skew_report_bad: late_leaf: skew $late_skew ns against $good_skew ns unchanged, the fault was not seen"
  misses=$((misses + 1))
fi

flop=$(sed -n 's/^fault: clock pin of \(.*\) disconnected from .*/\1/p' "$work/open_clock_edit.log")
run_report open_clock "$work/open_clock.odb"
expect_failure open_clock "1 register clock pins without a clock" "$flop/CLK"

# The clock tree stage's report gives the goals without a verdict, but an
# unclocked register still fails it, and an unknown mode is refused.
run_report open_clock_report "$work/open_clock.odb" GOALS=report
expect_failure open_clock_report "1 register clock pins without a clock" "$flop/CLK"

run_report late_leaf_report "$work/late_leaf.odb" GOALS=report
if [ "$status" -eq 0 ] && grep -q "^goals not judged on this layout" "$work/late_leaf_report.rpt"; then
  echo "skew_report_bad: late_leaf_report: figures given without a verdict, as asked"
else
  echo "skew_report_bad: late_leaf_report: no report-only verdict (exit $status)"
  misses=$((misses + 1))
fi

run_report unknown_goals "$database" GOALS=ignore
if [ "$status" -ne 0 ] && grep -q "unknown GOALS ignore" "$work/unknown_goals.log"; then
  echo "skew_report_bad: unknown_goals: rejected as expected"
else
  echo "skew_report_bad: unknown_goals: not rejected (exit $status)"
  misses=$((misses + 1))
fi

run_report no_register "$database" GOAL_CLOCK=afe_tx_clk
expect_failure no_register "no register clocked by afe_tx_clk"

run_report missing_database "$work/missing.odb"
if [ "$status" -ne 0 ] && ! grep -q "skew_report: PASS" "$work/missing_database.log"; then
  echo "skew_report_bad: missing_database: rejected as expected"
else
  echo "skew_report_bad: missing_database: not rejected (exit $status)"
  misses=$((misses + 1))
fi

echo "skew_report_bad: $misses misses"
[ "$misses" -eq 0 ]
