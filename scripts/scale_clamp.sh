#!/usr/bin/env bash
# =============================================================================
# scale_clamp.sh    Proof that the stepper's scale clamp equals the frozen RTL's
# =============================================================================
# The stepper's clamp_magnitude function (a change after the RTL freeze) is
# taken from rtl/lane/gcu_lane_stepper.sv as it stands and proved by Yosys's
# SAT solver equal, for every 32-bit offset, to the frozen RTL's magnitude
# and clamp at both of its uses (tests/scale_clamp/scale_clamp_proof.sv).
set -u

usage() {
    echo "usage: $0 [--bad-input]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/scale_clamp
bad=0

# --bad-input drops the fraction test from the carry (a negative offset then
# always takes the increment). Seen to fail: "SAT proof finished - model
# found: FAIL!", "FAIL scale_clamp", exit status 1.
while [ $# -gt 0 ]; do
    case "$1" in
        --bad-input) bad=1; shift ;;
        *) usage ;;
    esac
done

rm -rf "$out"
mkdir -p "$out"

# The function as the RTL has it
sed -n '/^  function automatic logic \[5:0\] clamp_magnitude/,/^  endfunction/p' \
    rtl/lane/gcu_lane_stepper.sv > "$out/clamp_magnitude.svh"
if ! grep -q endfunction "$out/clamp_magnitude.svh"; then
    echo "FAIL scale_clamp: clamp_magnitude not found in rtl/lane/gcu_lane_stepper.sv"
    exit 1
fi
if [ $bad -eq 1 ]; then
    if ! grep -q 'carry = upper\[15\] & frac_zero;' "$out/clamp_magnitude.svh"; then
        echo "FAIL scale_clamp: the bad input's edit found nothing to change"
        exit 1
    fi
    sed -i 's/carry = upper\[15\] & frac_zero;/carry = upper[15];/' "$out/clamp_magnitude.svh"
fi

cat > "$out/proof.ys" <<YS
read_slang -I $out tests/scale_clamp/scale_clamp_proof.sv --top scale_clamp_proof
proc
opt -fast
sat -prove ok 1 -verify -show-inputs
YS

yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$out/proof.log"; then
    echo "PASS scale_clamp: clamp_magnitude equals the frozen magnitude and clamp for every offset (log $out/proof.log)"
    exit 0
fi
grep -m1 'SAT proof finished' "$out/proof.log" 2>/dev/null
echo "FAIL scale_clamp: proof did not finish with SUCCESS (yosys exit $status, log $out/proof.log)"
exit 1
