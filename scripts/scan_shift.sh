#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh     Shift through every scan chain of the netlist, Icarus
# =============================================================================
set -u

usage() {
    echo "usage: $0 [--lane NETLIST] [--top NETLIST] [--bad-input] [--jobs 1-4] [--timeout SECONDS]" >&2
    exit 2
}

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/scan_shift
lane=build/gcu_lane/final/gcu_lane.v
top=build/cancale_gcu/final/cancale_gcu.v
bad_input=0
jobs=4
timeout_s=600

# --bad-input ties low the scan enable of the middle flip-flop of the lane's
# chain 1, in a copy of the lane netlist. The trace still finds every chain
# complete. Seen to fail: chains 1, 5, 9 and 13 (chain 1 of each lane) give
# "pattern not delivered in 2345 shifts" (1583 for chain 13), all 64 last
# bits unknown, the 16 other chains measure their netlist length, exit
# status 1.
while [ $# -gt 0 ]; do
    case "$1" in
        --lane)      [ $# -ge 2 ] || usage; lane=$2; shift 2 ;;
        --top)       [ $# -ge 2 ] || usage; top=$2; shift 2 ;;
        --bad-input) bad_input=1; shift ;;
        --jobs)      [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
        --timeout)   [ $# -ge 2 ] || usage; timeout_s=$2; shift 2 ;;
        *) usage ;;
    esac
done
case "$jobs" in
    1|2|3|4) ;;
    *) usage ;;
esac

# -----------------------------------------------------------------------------
# Tools, netlists and kit models
# -----------------------------------------------------------------------------
for tool in python3 iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "scan_shift.sh: $tool not found" >&2
        exit 1
    fi
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "scan_shift.sh: PDK_ROOT is not set" >&2
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=(
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
)
models=(
    "${memories[@]}"
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cells/sg13g2_udp.v
)
for file in "$lane" "$top" "${models[@]}" $cells/sg13g2_stdcell.v; do
    if [ ! -f "$file" ]; then
        echo "scan_shift.sh: missing $file" >&2
        exit 1
    fi
done

rm -rf $out
mkdir -p $out

# -----------------------------------------------------------------------------
# Chains in the netlists
# -----------------------------------------------------------------------------
trace_args=(
    --top "$top" --lane "$lane"
    --chains $out/chains.txt --order $out/chain_order.txt
)
for file in $cells/sg13g2_stdcell.v "${memories[@]}"; do
    trace_args+=(--model "$file")
done
if [ $bad_input -eq 1 ]; then
    trace_args+=(--tie-scan-enable 1 --edited-lane $out/gcu_lane_bad.v)
fi
python3 tests/scan_shift/scan_trace.py "${trace_args[@]}" > $out/trace.log 2>&1
trace_status=$?
grep -E "BROKEN|^scan flip-flops|^in no chain|^bad input|Error" $out/trace.log

# A broken chain still goes to the simulation, which shows where data stops
if ! grep -q "^scan flip-flops:" $out/trace.log || \
   [ "$(grep -cE '^[0-9]+ [0-2] -?[0-9]+ [01]$' $out/chains.txt 2> /dev/null)" != 20 ]; then
    tail -5 $out/trace.log >&2
    echo "scan_shift.sh: FAIL, netlist trace did not finish (log in $out/trace.log)" >&2
    exit 1
fi
if [ $bad_input -eq 1 ]; then
    lane=$out/gcu_lane_bad.v
fi

# The testbench's flip-flop models must cover every scan cell in use
flop_models=$(grep -oE "^module sg13g2_\w+" tests/scan_shift/scan_cells.v | awk '{print $2}')
for cell in $(sed -n "s/^scan flip-flop cells://p" $out/trace.log); do
    if ! echo "$flop_models" | grep -qx "$cell"; then
        echo "scan_shift.sh: FAIL, no testbench model for scan cell $cell" >&2
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The kit's own scan flip-flop models are left out of its cell library in
# favour of the testbench's, which have a clock-to-Q delay.
awk -v skip="$(echo $flop_models)" '
    BEGIN { n = split(skip, names, " "); for (i = 1; i <= n; i++) drop[names[i]] = 1 }
    /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in drop) }
    !dropping { print }
    /^endmodule/ { dropping = 0 }
' $cells/sg13g2_stdcell.v > $out/kit_cells.v

sources=(
    tests/scan_shift/scan_shift_tb.sv
    tests/scan_shift/scan_cells.v
    "$top"
    "$lane"
    "${models[@]}"
    $out/kit_cells.v
)
if ! iverilog -g2012 -s scan_shift_tb -o $out/scan_shift.vvp "${sources[@]}" > $out/build.log 2>&1; then
    grep ": error:" $out/build.log | sort -u | head -40 >&2
    grep "error(s)" $out/build.log >&2
    echo "scan_shift.sh: FAIL, build error (log in $out/build.log)" >&2
    exit 1
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# One simulation with all 20 chains toggling takes over five minutes. The
# chains are shifted in four groups instead, one lane and one top chain to a
# group, with the other chains held at zero.
groups=(1000f 200f0 40f00 8f000)
for group in 0 1 2 3; do
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
        wait -n
    done
    (
        start=$SECONDS
        timeout $timeout_s vvp -n $out/scan_shift.vvp +chains=$out/chains.txt \
            +shift=${groups[$group]} > $out/run_$group.log 2>&1
        echo "$? $((SECONDS - start))" > $out/run_$group.status
    ) &
done
wait

failed=0
for group in 0 1 2 3; do
    status=none
    seconds=none
    read -r status seconds 2> /dev/null < $out/run_$group.status
    echo "group $group: chains ${groups[$group]}, $seconds s"
    if [ "$status" = 124 ]; then
        echo "scan_shift.sh: group $group timed out after $timeout_s s" >&2
        failed=1
    elif [ "$status" != 0 ]; then
        echo "scan_shift.sh: group $group simulator exit status $status (log in $out/run_$group.log)" >&2
        failed=1
    elif ! grep -q "^PASS scan_shift" $out/run_$group.log; then
        failed=1
    fi
done
grep -hE "^chain " $out/run_[0-3].log | sort -n -k2 > $out/chains_measured.txt
cat $out/chains_measured.txt
grep -hE "^(FAIL|ERROR)" $out/run_[0-3].log

measured=$(grep -c "measured" $out/chains_measured.txt)
if [ "$measured" -ne 20 ]; then
    echo "scan_shift.sh: FAIL, $measured of 20 chains reported (logs in $out)" >&2
    exit 1
fi
if [ $trace_status -ne 0 ] || [ $failed -ne 0 ] || grep -qhE "^(FAIL|ERROR)" $out/run_[0-3].log; then
    echo "scan_shift.sh: FAIL (logs in $out)" >&2
    exit 1
fi
flops=$(sed -n "s/^scan flip-flops: \([0-9]*\),.*/\1/p" $out/trace.log)
echo "scan_shift.sh: PASS, 20 chains and $flops scan flip-flops in ${SECONDS} s"
exit 0
