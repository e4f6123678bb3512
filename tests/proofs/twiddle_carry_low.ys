# Proof that the twiddle multiplier's carry-save tree gives carry rows with bits 1 and 0 at zero for every input, so that
# the sum's two low bits never carry into bit 2 and need no register (rtl/fft_twiddle_multiplier.sv, CARRY SAVE).
# Run: yosys -p "script tests/proofs/twiddle_carry_low.ys" from the repository's root. LOW_BITS is the proved width;
# run_proofs.sh also runs it with 3 bits, which must fail.
read_slang rtl/fft_carry_save.sv rtl/fft_saturate.sv rtl/fft_twiddle_multiplier.sv --top fft_twiddle_multiplier
proc
flatten
setattr -set keep 1 w:tree_carry_*
opt_clean
delete t:$dff
opt_clean
sat -prove tree_carry_re[LOW_MSB:0] 0 -prove tree_carry_im[LOW_MSB:0] 0 -verify
