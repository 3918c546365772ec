#!/bin/bash
set -uo pipefail

# One sta session a corner: setup and hold at the slow corner, hold at the fast one.
for name in SLOW_LIBS FAST_LIBS MACRO_LIBS TOP_NETLIST LANE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST LANE_SPEF_SLOW \
            LANE_SPEF_FAST LANE_VIEW_SLOW LANE_VIEW_FAST SDC PARASITICS CLOCK_TREE OUT; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL inputs: $name is not set"
    exit 1
  fi
done
command -v sta > /dev/null || { echo "FAIL inputs: sta is not on PATH"; exit 1; }
mkdir -p "$OUT"

status=0
for corner in ${CORNERS:-slow fast}; do
  if [ "$corner" = slow ]; then
    libs="$SLOW_LIBS $MACRO_LIBS" checks="setup hold" top_spef=$TOP_SPEF_SLOW lane_spef=$LANE_SPEF_SLOW view=$LANE_VIEW_SLOW
  else
    libs="$FAST_LIBS $MACRO_LIBS" checks="hold" top_spef=$TOP_SPEF_FAST lane_spef=$LANE_SPEF_FAST view=$LANE_VIEW_FAST
  fi
  # The port budgets as sign-off sets them, over the lane's timing view (scripts/port_budgets.tcl)
  budgets=$OUT/$corner.budgets.sdc
  rm -f "$budgets"
  CORNER=$corner LIBS=$libs LANE_VIEW=$view TOP=obelisk_pfu TOP_SPEF=$top_spef BUDGET_SDC=$budgets \
    sta -no_init -no_splash -exit -threads 4 scripts/port_budgets.tcl > "$OUT/$corner.budgets.log" 2>&1
  budget_status=$?
  grep -E '^(pass|FAIL|port_budgets|Error)' "$OUT/$corner.budgets.log"
  if ! grep -q "^port_budgets $corner: PASS" "$OUT/$corner.budgets.log" || [ $budget_status -ne 0 ] || [ ! -s "$budgets" ]; then
    echo "FAIL budgets/$corner: no port budgets written (exit $budget_status), see $OUT/$corner.budgets.log"
    status=1
    continue
  fi
  CORNER=$corner CHECKS=$checks LIBS=$libs TOP=obelisk_pfu LANE=pfu_lane TOP_SPEF=$top_spef LANE_SPEF=$lane_spef SDC=$budgets \
    REPORT=$OUT/$corner.paths.txt sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl \
    > "$OUT/$corner.log" 2>&1
  corner_status=$?
  grep -E '^(pass|FAIL|flat_timing|Error)' "$OUT/$corner.log"

  # sta can stop on a Tcl error and still exit 0, so only the script's own verdict counts.
  if ! grep -q "^flat_timing $corner: \(PASS\|FAIL\)" "$OUT/$corner.log"; then
    echo "FAIL run/$corner: sta stopped without a verdict (exit $corner_status), see $OUT/$corner.log"
    status=1
  elif [ $corner_status -ne 0 ]; then
    status=1
  fi
done
exit $status
