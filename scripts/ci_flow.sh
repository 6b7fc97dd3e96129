#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# CI places by wirelength in a build area of its own; the checks below need
# constraints, supplies and macros, not closed timing.
export FLOW_BUILD_DIR=build/flow_ci
flow=$FLOW_BUILD_DIR
logs=$flow/logs
mkdir -p "$logs" "$flow/ci"

make FLOW="$flow" PLACE_TIMING_DRIVEN=0 stitch

for mode in func flow; do
  CHECK_MODE=$mode openroad -no_init -threads 8 -exit flow/ci_checks.tcl > "$logs/ci_$mode.log" 2>&1 || {
    tail -30 "$logs/ci_$mode.log"
    echo "ci_flow: checks failed in mode $mode"
    exit 1
  }
  grep -h "^CHECK" "$logs/ci_$mode.log"

  # A constraint that names nothing is only a warning to the timer.
  if grep -E "STA-[0-9]+\] .*(not found|matched nothing|no .* matched)" "$logs/ci_$mode.log"; then
    echo "ci_flow: a constraint matches nothing in mode $mode"
    exit 1
  fi

  # check_setup lists offending endpoints and clocks, one section each.
  if [ -s "$flow/ci/check_setup_$mode.txt" ]; then
    head -40 "$flow/ci/check_setup_$mode.txt"
    echo "ci_flow: check_setup is not clean in mode $mode"
    exit 1
  fi
  if grep -q "unconstrained" "$flow/ci/unconstrained_$mode.txt"; then
    head -40 "$flow/ci/unconstrained_$mode.txt"
    echo "ci_flow: unconstrained paths in mode $mode"
    exit 1
  fi
done

openroad -python -exit scripts/check_floorplan.py "$flow/ci/legal.odb" --chains

signoff run signoff/herse_henc.toml --early "$flow/ci/legal.odb"
