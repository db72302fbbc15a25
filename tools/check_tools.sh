#!/usr/bin/env bash
# ============================================================================
# check_tools.sh  Tools that the flow calls, present on PATH
# ============================================================================
set -euo pipefail

for command in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout; do
  command -v "$command" >/dev/null 2>&1 || { echo "missing tool: $command"; exit 1; }
done
