#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# The condition takes the place of 'high_here && stage_last[5]' on the load of total_low. The mutant of record holds
# it at 1, and any other condition is a variant to show that the proof can fail.
condition=${1:-"1'b1"}
out=${2:-build/proofs/total_low}
mkdir -p "$out"

# MUTATED COPY
python3 - "$condition" "$out/interference_detector_mutant.sv" <<'PYTHON'
import sys

condition, target = sys.argv[1], sys.argv[2]
text = open("rtl/interference_detector.sv").read()
load = "if (high_here && stage_last[5]) begin"
header = "module interference_detector\n"
if text.count(load) != 1 or text.count(header) != 1:
    sys.exit("rtl/interference_detector.sv no longer has exactly one load of total_low and one module header")
text = text.replace(load, f"if ({condition}) begin").replace(header, "module interference_detector_mutant\n")
open(target, "w").write(text)
PYTHON

# HISTORY MACROS
# Both copies lose their history SRAMs: expose -evert turns each macro's pins into ports of the same name, so the two
# copies read the same free data and their macro inputs are compared like outputs.
cat > "$out/sram_256x256.v" <<'VERILOG'
(* blackbox *)
module sram_256x256 (input clk, input enable, input write, input [7:0] address, input [255:0] write_data,
                     output [255:0] read_data);
endmodule
VERILOG

printf 'total_low\ntotal\npair_total\n' > "$out/unmatched.txt"

# PROOF
# Every register starts at zero in both copies. equiv_simple proves each matched signal from the matched signals of
# up to eight earlier cycles; total_low, total and pair_total stay unmatched and free.
cat > "$out/proof.ys" <<YOSYS
read_verilog -lib $out/sram_256x256.v
read_slang --top interference_detector --top interference_detector_mutant --ignore-assertions rtl/kermesite_pkg.sv rtl/bin_power.sv rtl/interference_detector.sv $out/interference_detector_mutant.sv
proc
flatten -nocleanup
opt_clean
expose -evert interference_detector interference_detector_mutant
setundef -zero -init
equiv_make -blacklist $out/unmatched.txt interference_detector interference_detector_mutant equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 8
equiv_induct -seq 8
equiv_status -assert
YOSYS

if yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$out/proof.log"; then
  echo "total_low with '$condition': equivalent to rtl/interference_detector.sv at every output and macro pin"
else
  grep -h "Of those cells\|ERROR" "$out/proof.log" || true
  echo "total_low with '$condition': not proved equivalent (see $out/proof.log)"
  exit 1
fi
