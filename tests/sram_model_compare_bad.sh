#!/usr/bin/env bash
# ============================================================================
# sram_model_compare_bad.sh  SRAM model compare must reject altered models
# ============================================================================
# Usage: tests/sram_model_compare_bad.sh WORK --simulator CMD --kit-models FILES
set -euo pipefail

python=${PYTHON:-python3}
work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/.."
mkdir -p "$work"

# run CASE EXPECTED_STATUS PATTERN [ARGUMENTS]
# Later arguments take the place of the caller's, so a case can swap the
# simulator or the kit's files.
run() {
  local case=$1 expected=$2 pattern=$3
  shift 3
  set +e
  "$python" tests/sram_model_compare.py --work "$work/$case" "${arguments[@]}" "$@" > "$work/$case.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne "$expected" ] || ! grep -q "$pattern" "$work/$case.log"; then
    echo "sram_model_compare_bad: $case: exit $status, expected $expected with '$pattern'"
    cat "$work/$case.log"
    exit 1
  fi
  echo "sram_model_compare_bad: $case: exit $status as expected, $(grep -m 1 "$pattern" "$work/$case.log")"
}

arguments=("$@")

# Intact model
run intact 0 "PASS, [1-9][0-9]* cycles compared, none differ"

# Altered copies of the bench model
for mutant in write_through bit_mask read_enable bist_mask; do
  run "$mutant" 1 "FAIL, [1-9][0-9]* of [0-9]* cycles differ" --mutate "$mutant"
done

# Runs that cannot complete
run missing_kit_model 2 "CANNOT RUN" --kit-models "$work/none.v"
run failing_simulator 2 "CANNOT RUN, simulator exit" --simulator false
run silent_simulator 2 "CANNOT RUN, the simulation did not reach its end" --simulator true
run unparsed_output 2 "CANNOT RUN, unparsed line" --simulator "echo summary"
