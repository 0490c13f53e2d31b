#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# partition through placement
make place-pipit_fft

# constraints, macros and supplies of the placed partition
eval "$(make -s --no-print-directory print-env-pipit_fft)"
export CHECK_LOG=build/pipit_fft/ci_checks.log
openroad -exit -no_init -threads 4 scripts/ci_checks.tcl 2>&1 | tee "$CHECK_LOG"

# objects that the SDC names and the design lacks
if sed -n '/^ci_checks: reading/,/^ci_checks: read$/p' "$CHECK_LOG" | grep -E "STA-[0-9]+.*(not found|no valid objects)"; then
  echo "ci_flow: the SDC names objects that do not exist"
  exit 1
fi
grep -q "^ci_checks: pass$" "$CHECK_LOG"

# floorplan and scan targets
make check-floorplan
