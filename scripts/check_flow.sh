#!/usr/bin/env bash
# ============================================================================
# check_flow.sh         Flow slack and router violations against pending
# ============================================================================
#
# Usage: scripts/check_flow.sh LEVEL STAGE [REPORT_DIR [DRC_REPORT]]
# STAGE is place or route. Negative setup or hold slack, any router
# violation or any unrouted net fails unless signoff/pending lists
# LEVEL-STAGE-slack, LEVEL-route-drc or LEVEL-route-unrouted.

set -u

level=$1
stage=$2
report_dir=${3:-build/$level/$stage}
drc_report=${4:-build/$level/orfs/reports/asap7/$level/base/5_route_drc.rpt}
pending=signoff/pending
status=0

listed() {
  grep -q "^$1[[:space:]]" "$pending" 2>/dev/null
}

timing=$report_dir/timing.rpt
if [ ! -r "$timing" ]; then
  echo "flow $level $stage: no timing report $timing"
  echo "FLOW CHECK FAIL"
  exit 1
fi

setup=$(awk '/^worst slack max/ {print $4}' "$timing")
hold=$(awk '/^worst slack min/ {print $4}' "$timing")
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "flow $level $stage: timing report without worst slack lines"
  echo "FLOW CHECK FAIL"
  exit 1
fi

negative=$(awk -v s="$setup" -v h="$hold" 'BEGIN {print (s < 0 || h < 0) ? 1 : 0}')
if [ "$negative" = 1 ]; then
  if listed "$level-$stage-slack"; then
    echo "flow $level $stage: setup $setup ps, hold $hold ps (listed in pending)"
  else
    echo "flow $level $stage: setup $setup ps, hold $hold ps, negative and not listed"
    status=1
  fi
else
  echo "flow $level $stage: setup $setup ps, hold $hold ps"
fi

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

if [ "$stage" = route ]; then
  if [ ! -e "$drc_report" ]; then
    echo "flow $level route: no router violation report $drc_report"
    status=1
  else
    violations=$(grep -c "violation type" "$drc_report")
    if [ "$violations" -gt 0 ] && ! listed "$level-route-drc"; then
      echo "flow $level route: $violations router violations, not listed"
      status=1
    else
      echo "flow $level route: $violations router violations"
    fi
  fi
fi

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------

if [ "$stage" = route ]; then
  unrouted=$(awk '/^unrouted nets/ {print $3}' "$report_dir/unrouted.rpt" 2>/dev/null)
  if [ -z "$unrouted" ]; then
    echo "flow $level route: no unrouted net report $report_dir/unrouted.rpt"
    status=1
  elif [ "$unrouted" -gt 0 ] && ! listed "$level-route-unrouted"; then
    echo "flow $level route: $unrouted unrouted nets, not listed"
    status=1
  else
    echo "flow $level route: $unrouted unrouted nets"
  fi
fi

if [ $status -ne 0 ]; then
  echo "FLOW CHECK FAIL"
  exit 1
fi
echo "FLOW CHECK PASS"
