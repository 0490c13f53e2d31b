#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# testbench and mutants of both levels, beside the flow
for level in pipit_agc pipit_fft; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/$level \
    > build/ci/$level.log 2>&1 &
  eval "pid_$level=$!"
done

# the testbench must fail on a wrapped exponent
make check-bench-bad > build/ci/bench_bad.log 2>&1 &
pid_bench_bad=$!

# partition through placement, its constraints, macros, supplies, floorplan and scan targets
status=0
scripts/ci_flow.sh > build/ci/flow.log 2>&1 || status=1
tail -n 5 build/ci/flow.log
make check-floorplan-bad > build/ci/floorplan_bad.log 2>&1 || status=1
tail -n 3 build/ci/floorplan_bad.log

# constraints and taps of each level before routing; the top is judged on its synthesized netlist
if [ $status -eq 0 ]; then
  signoff run signoff/pipit_fft.toml --early build/pipit_fft/placed.odb -j 4 --out build/ci/early_pipit_fft \
    > build/ci/early_pipit_fft.log 2>&1 &
  pid_early_fft=$!
  make views synth-pipit_agc VIEW_STAGE=placed > build/ci/synth_pipit_agc.log 2>&1 || status=1

  # the top's floorplan, scan and power grid stages with their check and its bad case
  { make check-floorplan-pdn-pipit_agc VIEW_STAGE=placed > build/ci/floorplan_pipit_agc.log 2>&1 &&
    make check-floorplan-top-bad VIEW_STAGE=placed > build/ci/floorplan_top_bad.log 2>&1; } &
  pid_floorplan_top=$!
  signoff run signoff/pipit_agc.toml --early build/pipit_agc/synth.v -j 4 --out build/ci/early_pipit_agc \
    > build/ci/early_pipit_agc.log 2>&1 || status=1
  wait $pid_early_fft || status=1
  tail -n 2 build/ci/early_pipit_fft.log
  tail -n 2 build/ci/early_pipit_agc.log
  wait $pid_floorplan_top || status=1
  tail -n 3 build/ci/floorplan_pipit_agc.log
  tail -n 3 build/ci/floorplan_top_bad.log
fi

wait $pid_bench_bad || status=1
tail -n 2 build/ci/bench_bad.log

for level in pipit_agc pipit_fft; do
  pid_name="pid_$level"
  wait "${!pid_name}" || status=1
  grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" build/ci/$level.log || status=1
done

if [ $status -eq 0 ]; then
  echo "ci: 1 passed, 0 failed"
else
  echo "ci: 0 passed, 1 failed"
fi
exit $status
