#!/usr/bin/env bash
# =============================================================================
# four_state.sh     Unknown outputs of the block in one stripe, Icarus
# =============================================================================
set -u

usage() {
    echo "usage: $0 [--bad-input | --bad-fill] [--timeout SECONDS]" >&2
    exit 2
}

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/four_state
timeout_s=300
plusargs=""

# --bad-input never asserts the resets, so no flop of the block is reset. Seen
# to fail: tile_req_valid, pix_valid, pix_last and reg_ack unknown in every
# sample, no reg_ack for the STATUS read, "FAIL four_state", exit status 1.
# --bad-fill answers every tile request with unknown fill_data. Seen to fail:
# pix_data unknown under pix_valid in 204 of 6,579 samples from the first pixel
# beat on, the control outputs known, "FAIL four_state", exit status 1.
while [ $# -gt 0 ]; do
    case "$1" in
        --bad-input) plusargs="+skip_reset"; shift ;;
        --bad-fill)  plusargs="+bad_fill"; shift ;;
        --timeout)   [ $# -ge 2 ] || usage; timeout_s=$2; shift 2 ;;
        *) usage ;;
    esac
done

# -----------------------------------------------------------------------------
# Tools and kit models
# -----------------------------------------------------------------------------
for tool in iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "four_state.sh: $tool not found" >&2
        exit 1
    fi
done

if [ -z "${PDK_ROOT:-}" ]; then
    echo "four_state.sh: PDK_ROOT is not set" >&2
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cells/sg13g2_udp.v
    $cells/sg13g2_stdcell.v
)
for file in "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "four_state.sh: missing kit model $file" >&2
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The cell library's specify blocks give many "sorry: ifnone" notes. They do
# not stop the build, so only errors are shown.
mkdir -p $out
sources=(
    tests/four_state/four_state_tb.sv
    rtl/common/gcu_pkg.sv
    $(ls rtl/common/*.sv | grep -v gcu_pkg.sv)
    rtl/lane/*.sv
    rtl/top/*.sv
    "${models[@]}"
)
if ! iverilog -g2012 -s four_state_tb -o $out/four_state.vvp "${sources[@]}" > $out/build.log 2>&1; then
    grep ": error:" $out/build.log | sort -u | head -40 >&2
    grep "error(s)" $out/build.log >&2
    echo "four_state.sh: FAIL, build error (log in $out/build.log)" >&2
    exit 1
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
timeout $timeout_s vvp -n $out/four_state.vvp $plusargs > $out/run.log 2>&1
status=$?
grep -E "^(UNKNOWN|unknown|four_state|FAIL|PASS)" $out/run.log

if [ $status -eq 124 ]; then
    echo "four_state.sh: FAIL, time-out after $timeout_s s" >&2
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "four_state.sh: FAIL, simulator exit status $status (log in $out/run.log)" >&2
    exit 1
fi

# The tile cache's double hit assertion fails in Icarus on unknown hits. It is
# passed over only when the bench, which judges the same hits itself, counted
# exactly as many unknown samples as the simulator reported. Seen to fail with
# one lane left out of the bench's count (1,626 reports, 1,222 samples) and with
# a double hit forced into one lane's compare for one cycle.
assertion="gcu_tile_cache: tile mapped in two slots"
reported=$(grep -c "^ERROR: .*$assertion" $out/run.log)
counted=$(sed -n 's/^four_state tile cache hits: \([0-9]*\) unknown.*/\1/p' $out/run.log)
if ! [[ "$counted" =~ ^[0-9]+$ ]]; then
    echo "four_state.sh: FAIL, no tile cache hit count (log in $out/run.log)" >&2
    exit 1
fi
echo "four_state.sh: $reported reports of \"$assertion\", $counted samples with unknown hits"
if [ "$reported" -ne "$counted" ]; then
    echo "four_state.sh: FAIL, the assertion reports and the unknown samples differ" >&2
    exit 1
fi
if grep -E "^(UNKNOWN|FAIL|ERROR)" $out/run.log | grep -qv "^ERROR: .*$assertion"; then
    echo "four_state.sh: FAIL (log in $out/run.log)" >&2
    exit 1
fi
if ! grep -q "^PASS four_state" $out/run.log; then
    echo "four_state.sh: FAIL, no PASS line (log in $out/run.log)" >&2
    exit 1
fi
echo "four_state.sh: PASS"
exit 0
