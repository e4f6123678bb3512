Whole sign-off run on closure_rel1
==================================

Run closure_rel1 built the flow of commit 7dba2d9 from an empty build folder with ``make gds`` at 8 threads. We then
ran ``signoff run signoff/kermesite_pc.toml -j 10 --record`` whole on its final database, with signoff/pending empty,
and ``make checks`` on the same database. Both modes (func, shift) were timed at SS, TT and FF with extracted
parasitics. Power came from the bench's workload run on the final netlist, and IR drop from the bump plan in
signoff/bumps.toml. SRAM timing rests on typical-only views and SRAM power on the specification's estimate, so those
figures are estimates. The verdict::

    SIGNOFF PASS kermesite_pc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_segment=2048 synth_cells=72052 die_area_um2=79170 core_area_um2=76615 cell_area_um2=11213
    wire_length_um=6.4831e+05 power_mw=75.398 period_ns=1 setup_slack_ns=0.012825 hold_slack_ns=0.004432
    timed_endpoints=46424 exceptions=15 excepted_endpoints=310 max_delays_ns=3

A first attempt through ``make signoff SIGNOFF_FLAGS="-j 8 --record --release"`` stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``, so the record and the release run
(runs/release_1.0.rst) are two runs. That make invocation still ran ``make checks``, which passed.

Figures
-------

==============================  ============================================================================
Check                           Figure
==============================  ============================================================================
lock, design, goals             pass; die area 79,170 um2 (goal 79,200), 2,048 cycles per segment
bench, gatesim                  12 of 12 runs; 24 of 24 (synthesis and final netlists)
coverage                        99.864% lines, 98.787% branches
mutants                         29 of 30 (all), 18 of 20 (control)
rtl, equiv, structure           10,044 of 10,044 registers proved; equiv and structure pass
slack                           39 of 39: setup +12.8 ps (func, SS), worst hold +4.4 ps (FF)
clocks                          clock-pin slew 52.2 ps at TT; clk_core port skew 23.1 ps at SS
electrical                      worst slew 0.301 ns at SS (limit 0.32), capacitance 14.9 fF (limit 23.0)
routing, drc, lvs               no marker, no open, no short; 258 rules, no marker; LVS pass
ir, power                       VDD 1.30%, VSS 1.47%; 75.4 mW at TT on the workload run
size                            66,423 cells without buffers and ties; 72,052 after synthesis
==============================  ============================================================================

Own checks on the same database (``make checks``): clk_core insertion 338.4 / 279.8 / 251.1 ps and skew 56.9 / 51.8 /
52.6 ps at SS / TT / FF (limits 350 and 80); every lane table row within 24.6 ps of zero, 35.4 ps inside the +/-60 ps
budget; 18 of 18 chains shift (9,850 flops); SLVT 7.57% of 80,317 standard cells; starting utilization 51.98%; the
shift capture premise holds.

The worst setup path runs from the FFT's stage 5 output into the twiddle multiplier's carry-save register; the worst hold
is between two back-to-back flops of the FFT's delay line 5 at FF. Against closure_fix1, whose ECO had no hold cell
trim, setup is 2.5 ps lower, hold 1.0 ps higher and clk_core port skew 0.5 ps lower; the other figures differ by under
1 ps or not at all (runs/closure.rst).
