#!/usr/bin/env bash
# Runs the proofs of tests/proofs. With "bad", runs each on a claim that is false and expects it to fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build/proofs}
mkdir -p "$out"
msb=1
[ "${1:-}" = "bad" ] && msb=2
sed "s/LOW_MSB/$msb/g" tests/proofs/twiddle_carry_low.ys > "$out/twiddle_carry_low.ys"
if yosys -p "script $out/twiddle_carry_low.ys" > "$out/twiddle_carry_low.log" 2>&1 \
    && grep -q "SAT proof finished - no model found: SUCCESS" "$out/twiddle_carry_low.log"; then
  echo "proof twiddle_carry_low (carry bits $msb to 0 are zero): proved"
else
  echo "proof twiddle_carry_low (carry bits $msb to 0 are zero): FAILED, see $out/twiddle_carry_low.log"
  exit 1
fi
