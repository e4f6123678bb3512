RTL freeze
==========

We froze the RTL at commit e4e6aad ("Write word lanes through constant slices"). No file under ``rtl/`` has changed since.
From here on an RTL change needs a reason from a report, a review finding or a failing test, and is named in the run record
that follows it.

What the runs up to the freeze asked of the RTL:

- The mutant check read the RTL through Yosys and Verilator, and three word-assembly writes with a variable part-select on
  the left came out as zero lanes there. They now use constant slices (e4e6aad). Nothing else in the bench, coverage or
  mutant runs pointed at the RTL.
- Placement at the slow corner with ideal clocks left clk_core +3.5 to +4.1 ps of slack, with the twiddle multipliers'
  final adds, the FFT's last butterfly and the detector's power units as the worst paths. After the clock tree the misses
  (up to -104 ps at global route) come from 209 to 244 ps of clk_core skew, not from the length of these paths, so the
  tree is the next work and the RTL stays as it is.

Figures at the freeze (commit 294647d of the bench and cases, RTL of e4e6aad):

=====================================  =====================
Bench runs on RTL                        12 of 12
Throughput (bench run throughput)        2,048 cycles per segment
Line and branch coverage                 99.9% and 98.8%
Mutants, all and control                 29 of 30, 18 of 20
Cells after synthesis                    72,034
=====================================  =====================

Changes after the freeze
------------------------

Commit 7c53572 changes two RTL files, for the sign-off command's register equivalence check (rtl), which failed on the
final database of run tree_v5 with these lines:

.. code-block:: text

   registers  4 of 10060 registers' next states differ from the RTL: u_fft_pipeline.combine0,
              u_fft_pipeline.out_index[9], u_fft_pipeline.rotate1, u_fft_pipeline.twiddle_position0[9]
   note: 17 registers of the RTL have no partner: u_fft_pipeline.u_twiddle0.u_multiplier.save_sum_re[1], ...
         u_fft_pipeline.count[9]

- ``u_fft_pipeline.combine0`` was loaded with ``(count + 1)[9]`` and cleared by the same reset and start as ``count``,
  so it held ``count[9]`` on every cycle and synthesis merged the two. Stage 0 now takes ``count[9]`` directly.
- Each twiddle multiplier registered all 32 bits of its carry-save sum and carry. The carry row's bits 1 and 0 are zero
  for every input (tests/proofs/twiddle_carry_low.ys, a SAT proof run in CI, which fails when asked for bit 2 too), so
  the sum's two low bits can never carry into the product and synthesis removed them. Only bits 31 to 2 are registered
  now.

Neither change alters a cycle or a bit at the ports. The unit FFT bench (tests/unit/fft) passed on the changed RTL, and the
sign-off command's design, bench and coverage checks passed on it (18 of 18 bench items); the mutants check passed with
the same three survivors as before the change.
