#!/usr/bin/env bash
# =============================================================================
# signoff.sh     Both levels to GDS, sign-off runs and the project's checks
# =============================================================================
# Usage: signoff.sh [CORES]
# The flow must reach GDS at both levels, or nothing can be judged and the
# script stops. After that every step runs, and the script fails at the end
# if any step failed. A sign-off verdict of OPEN counts as run; the open items
# are in signoff/pending.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
threads=${1:-8}
signoff_cores=5
out=build/make_signoff
mkdir -p $out
summary=$out/summary.txt
: > $summary
failed=0

step() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > $out/$name.log 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" $out/$name.log | tail -n 1)
    printf '%-20s exit %-3d %6d s  %s\n' $name $status $seconds "$verdict" | tee -a $summary
    if [ $status -ne 0 ]; then
        tail -n 20 $out/$name.log >&2
        failed=1
    fi
    return $status
}

# -----------------------------------------------------------------------------
# Flow and sign-off. The lane's run goes alongside the top's flow; the top's
# levels check reads it, so the top's run waits for it.
# -----------------------------------------------------------------------------
step flow_lane make final views LEVEL=gcu_lane || exit 1
step signoff_lane signoff run signoff/gcu_lane.toml --record -j $signoff_cores &
lane_run=$!
step flow_top make final LEVEL=cancale_gcu || { wait $lane_run; exit 1; }
wait $lane_run || failed=1
step signoff_top signoff run signoff/cancale_gcu.toml --record -j $threads

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------
step flat_timing scripts/flat_timing.sh
step scan_shift scripts/scan_shift.sh
step ir_drop python3 scripts/ir_sum.py build/signoff/gcu_lane build/signoff/cancale_gcu
step four_state scripts/four_state.sh
step fill_latency scripts/fill_latency.sh
step scale_clamp scripts/scale_clamp.sh
step floorplan_lane make check-place LEVEL=gcu_lane THREADS=$threads
step floorplan_top make check-place LEVEL=cancale_gcu THREADS=$threads

echo "summary in $summary"
exit $failed
