Mutant survivors
================

The sign-off command's mutants check passes its bars on the current RTL, but three of its drawn mutants survive the
bench: 19 in the draw over all modules, and 100 and 103 among the control mutants. We followed each one through the RTL
to the ports. None of them changes a bit or a cycle at any port, so no test can catch them, and the bench is unchanged.
Survivor 103 is proved equivalent on its unit. For 19 and 100 the arguments below are the evidence, because a proof would
need the whole FFT, or the path from the pass scheduler through the spectrum buffers, the detector and the replica
multiply, and the check's own proof on the whole design did not decide them in its time.

Runs
----

Both runs are ``signoff run signoff/kermesite_pc.toml --only bench,coverage,mutants -j 3 --out DIR`` on the same RTL
and bench. Between them only tb/proofs/ was added, and no check of the command reads it.

============================================  ========================  ========================
Figure                                        build/mutants_dev/run1    build/mutants_dev/run3
============================================  ========================  ========================
Bench runs passing                            12 of 12                  12 of 12
Bench simulation time (rtl_simulation_s)      9.1 s                     9.0 s
Line and branch coverage                      99.86% and 98.79%         99.86% and 98.79%
Mutants caught, all                           29 of 30 (1 set aside)    29 of 30 (1 set aside)
Mutants caught, control                       18 of 20                  18 of 20
Survivors                                     19, 100, 103              19, 100, 103
============================================  ========================  ========================

A run with the three rows in a new tb/pending (build/mutants_dev/run2) stopped before any check with
``SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one``. The rows therefore
belong in signoff/pending, which the command reads:

.. code-block:: text

   mutant/u_replica_multiply.stage_valid[3]  Equivalent at the ports. product_valid only enables the FFT clock gate, so the mutant clocks the idle FFT, and no pass uses FFT state from before its own start (run record Mutant survivors, survivor 19).
   mutant/u_pass_scheduler.spectrum_last  Equivalent at the ports. spectrum_last only picks between two free spectrum buffers, whose contents and blank masks are dead, and every user of a buffer follows the number of its own pass (run record Mutant survivors, survivor 100).
   mutant/u_interference_detector.total_low  Equivalent, proved on the unit by tb/proofs/total_low_equivalence.sh. The level registers take total only two cycles after the load that the mutant makes unconditional (run record Mutant survivors, survivor 103).

We also built the bench with each mutant as a local copy of its RTL file under build/mutants_dev/ (the bench's file
list through Verilator, with run1's macro models) and ran all twelve runs. A neighbour of survivor 100 that is not
equivalent shows that the bench sees a pass put into a buffer that is still held.

=====================  ==============================================================  ====================
Copy                   Change                                                          Runs
=====================  ==============================================================  ====================
m19                    stage_valid[4] loads 1 in place of stage_valid[3]               12 pass
m100                   forward_spectrum is 1 when both buffers are free                12 pass
m103                   total_low loads in every cycle                                  12 pass
m100_held              forward_spectrum is 1 also when only SPEC0 is free               8 of 12 fail
=====================  ==============================================================  ====================

.. code-block:: text

   +test=throughput: BENCH FAIL at 66634.500 ns: channel 1 segment beat at tests/cases/throughput/expected1.txt:4
   (segment line 3, beat 0, descriptor 1 hop 1 segments 4 delay 0 threshold 255): got tdata 0014fff3 tlast 0 tuser
   0001, expected tdata fffdfffe tlast 0 tuser 0001

Survivor 19: FFT clock gate
---------------------------

``rtl/replica_multiply.sv:82``, ``u_replica_multiply.stage_valid[3]`` stuck at 1. A few cycles after reset, product_valid
(``stage_valid[7]``) is high in every cycle. In kermesite_pc it enters only ``fft_in_valid``, and the FFT pipeline uses
``in_valid`` for nothing but its drain counter and the enable of its clock gate. The input select follows
``forward_valid``, and every pass is started by ``forward_start`` or ``product_start``, which the mutant leaves alone.
The mutant's only effect is that the FFT clock keeps running while the pipeline is idle.

The design clocks the FFT from a pass's first input until ``FFT_LATENCY`` cycles after its last, a window that holds all
1,024 outputs and the edge that lowers ``out_valid``. Both designs clock the FFT alike through every pass and its drain.
They part only after a drain, when the design stops the FFT and the mutant keeps it stepping on idle inputs. No pass entry
is active then, and ``out_valid``, ``out_start`` and ``out_tag`` hold. ``out_index``, ``out_re`` and ``out_im`` do move,
but the spectrum buffer, the detector and the output reorder take them only with ``out_valid`` high.

At the next pass, ``in_start`` clears ``count`` in both designs. Every delay line (register file, packed SRAM or flops)
is a fixed delay of clock cycles whatever its pointer or phase. In each stage, a sample written into the delay line in
the first half of a block is combined with the second half of the same block, and what the line held before the pass
leaves at positions that belong to no output of the pass. A pass's outputs therefore depend only on its own inputs,
which the design already relies on when a pass starts after any idle time. The mutant costs idle clock power and
nothing else.

Survivor 100: choice between free spectrum buffers
--------------------------------------------------

``rtl/pass_scheduler.sv:308``, ``u_pass_scheduler.spectrum_last`` stuck at 0. spectrum_last is read in one place. When
both spectrum buffers are free at a forward start, the design takes the buffer that it did not use last, and the mutant
always takes SPEC1. A buffer is free when it is not held, or when its inverse pass ran in the slot that is just ending.

The choice makes no difference for these reasons:

- The two buffers are alike in every unit that uses them: two equal macros in the spectrum buffer, ``blank_mask[0]``
  and ``blank_mask[1]`` in the detector, and the held, inverse, age and hop state of each buffer in the scheduler, with
  the same reset values.
- Every user follows the buffer number of its own pass. The FFT tag carries it to the writes and to the detector's
  reads and mask, and ``inverse_buffer``, chosen among held buffers by age and ``spectrum_older``, carries it to the
  replica multiply's reads and mask.
- A free buffer's words and blank mask are dead. A pass writes all 256 words of its buffer before the detector reads
  them, and the detector clears and writes the mask before the inverse pass reads it. The one read that outlasts a
  forward start is bin 1023 of an inverse pass, in the first cycle of the next slot, about 1,040 cycles before the new
  pass writes its first word.

The mutant therefore runs each pass as the design does, in the other buffer where the choice differs, and the ports,
which carry no buffer number, show the same beats.

Survivor 103: load of total_low
-------------------------------

``rtl/interference_detector.sv:197``, ``'high_here && stage_last[5]'`` stuck at 1. ``total_low[j]`` then copies
``sum_low[j]`` in every cycle instead of at the last lane pair of a sub-band. total_low is read only through ``total``
into ``pair_total``, and pair_total only where a level register loads, with ``stage_valid[7]`` and ``stage_last[7]``.
The stage flags are shift registers, and a reset in between clears ``stage_valid``, so that load comes exactly two cycles
after ``high_here`` and ``stage_last[5]`` held for the same lane pair. Both designs then hand the level the same
``sum_low``, which changes next two cycles later, when its lane pair comes round again.

tb/proofs/total_low_equivalence.sh proves this on the unit. It writes the mutated copy into build/, takes the history
SRAMs out of both copies so that they share free read data and have their pins compared as outputs, starts every
register at zero, and runs Yosys's equivalence flow (``equiv_make``, ``equiv_simple -seq 8``, ``equiv_induct``,
``equiv_status -assert``) with total_low, total and pair_total unmatched. It takes about 20 s.

.. code-block:: text

   Found 3684 $equiv cells in equiv:
     Of those cells 3684 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script fails on two loads that are not equivalent, each with 448 unproven cells, all of them in ``level``:
``"1'b0"`` (total_low never loads) and ``"high_here && stage_last[4]"`` (one cycle early).

.. code-block:: text

   ERROR: Found 448 unproven $equiv cells in 'equiv_status -assert'.
   total_low with '1'b0': not proved equivalent (see build/mutants_dev/proof_total_low/never/proof.log)

Quiet sub-bands
---------------

The first of those two loads, total_low never loaded (copy m103_zero), passed all twelve bench runs. A level reads
total_low only when its sub-band sums to under 2^20, because the level is the position of the leading one and the two
bits below it. In every case the noise alone puts a sub-band without echoes at about 2^19, where the copy's level is at
most three steps low, and no blanking decision in the bench lay that close to its threshold.

We extended channel 0 of ``sweep_lengths`` rather than adding a run. After its last sweep, four one-segment sweeps
(markers 19,800 to 21,600, hop 0, threshold 16) run with the lane noise at half its amplitude, and 29 to 31 of their 64
sub-bands sum to under 2^18. The design gives these sub-bands levels of 64 to 70 and the copy gives them 0. A
fifth sweep at 22,700 has the normal noise, rises by at most 11 levels over the median and is not blanked. Lane 0 now
ends at sample 25,150 instead of 21,050, still inside lane 1's 41,700, so the run's simulated time stays at 336.7 us.
The generator adds ``Lane.scale_noise`` for this and writes the case with the rest of tests/cases.

The copy blanks sub-band 16 in the third quiet sweep. Its sum there is just over 2^18 (level 72 in the copy, 73 in the
design), while the zero levels of the first two quiet sweeps halve the copy's median. The bench stops at that segment
(build/mutants_dev/m103_zero_quiet, built as the earlier copies were):

.. code-block:: text

   +test=sweep_lengths: BENCH FAIL at 183370.500 ns: channel 0 segment beat at
   tests/cases/sweep_lengths/expected0.txt:18484 (segment line 18483, beat 0, descriptor 14 hop 0 segments 1 delay 0
   threshold 16): got tdata fff2fff9 tlast 0 tuser 0010, expected tdata fff3fff9 tlast 0 tuser 0000

The other eleven runs still pass on the copy. On the design, all twelve pass in build/mutants_dev/run4, which is
``signoff run signoff/kermesite_pc.toml --only design,bench,coverage,mutants -j 3 --out build/mutants_dev/run4``.

============================================  ========================  ========================
Figure                                        build/mutants_dev/run3    build/mutants_dev/run4
============================================  ========================  ========================
Bench runs passing                            12 of 12                  12 of 12
Bench simulation time (rtl_simulation_s)      9.0 s                     10.0 s
sweep_lengths wall time                       3.26 s                    3.31 s
Channel 0 segments in sweep_lengths           34                        39
Line and branch coverage                      99.86% and 98.79%         99.86% and 98.79%
Mutants caught, all                           29 of 30 (1 set aside)    29 of 30 (1 set aside)
Mutants caught, control                       18 of 20                  18 of 20
Survivors                                     19, 100, 103              19, 100, 103
Copy m103_zero                                12 pass                   sweep_lengths fails
============================================  ========================  ========================

The rise in rtl_simulation_s comes mostly from the unchanged runs, whose wall times moved by up to 0.3 s each in
either direction with the load on the machine. ``sweep_lengths`` itself took 0.05 s longer. Drawn mutant 103 still
survives, as it is equivalent. The model tests pass (74), and the regenerated cases match tests/cases. We did not rerun
the copies m19, m100, m103 and m100_held on the new case.

Open
----

- We ran no proof for survivors 19 and 100, no gate-level simulation and no mutants draw with another seed.
