Closure runs
============

Three full builds from an empty build folder, each at 8 threads and each followed by a whole ``signoff run`` and
``make checks`` on its final database:

- ``closure_base``: the flow of commit b7f74dc, the last flow of the tree_v5 and tree_v6 work, rebuilt as it stood.
- ``closure_fix1``: commit 7c53572, with the fixes below from the RTL to the tree stage.
- ``closure_rel1``: commit 7dba2d9, which adds the hold cell trim to the ECO stage. It is the run of record
  (runs/signoff_closure.rst).

closure_fix1 and closure_rel1 gave the same synthesis netlist and the same routed database (648,240 um of wire and
765,584 vias in both), which shows the flow repeats at a fixed thread count. They differ only from the ECO on.

Sign-off, before and after
--------------------------

==========================  ==================================  ==================================
Item                        closure_base (b7f74dc)              closure_fix1 (7c53572)
==========================  ==================================  ==================================
rtl registers               4 of 10,060 differ                  10,044 of 10,044 proved
clock-pin slew, TT          60.7 ps on 38 of 9,864 pins         52.2 ps, no pin over 60
data slew, SS               0.285 ns, none over 0.32            0.300 ns, none over 0.32
router markers              1 (M4 spacing, DL1 and DL0)         0
setup, func SS              +16.2 ps                            +15.3 ps
worst hold                  +5.8 ps (FF)                        +3.4 ps (FF)
clk_core port skew, SS      11.8 ps                             23.6 ps
IR drop, VDD and VSS        1.32% and 1.50%                     1.30% and 1.47%
die area                    79,149 um2                          79,170 um2 (goal 79,200)
verdict                     FAIL (rtl, clocks, routing;         FAIL only on the four pending rows,
                            electrical on a stale row)          whose misses were gone
==========================  ==================================  ==================================

Own checks, before and after
----------------------------

==================================  ==========================  ==========================
Check                               closure_base                closure_fix1
==================================  ==========================  ==========================
clk_core insertion, SS / TT / FF    332.7 / 271.1 / 240.8 ps    338.9 / 280.3 / 251.5 ps
clk_core skew, SS / TT / FF         46.8 / 38.6 / 36.2 ps       57.5 / 52.4 / 53.1 ps
lane table difference               -50.2 to -7.5 ps            within 35.4 ps of the budget
lane table smallest margin          9.8 ps                      35.4 ps (rx_frame1, rise, SS)
scan chains shifting                18 of 18                    18 of 18
SLVT share                          7.48%                       7.64%
starting utilization                51.96%                      51.98%
==================================  ==========================  ==========================

The base figures of the own checks are those of tree_v5, whose database closure_base repeats up to the ECO (same
synthesis netlist of 71,842 cells, same die, same IR drop).

Misses and fixes, by class
--------------------------

**rtl.** ``4 of 10060 registers' next states differ from the RTL: u_fft_pipeline.combine0, ...out_index[9], ...rotate1,
...twiddle_position0[9]``, with ``17 registers of the RTL have no partner`` (``count[9]`` and bits 1 and 0 of each
twiddle multiplier's carry-save sum). combine0 held ``count[9]`` on every cycle and synthesis merged the two; the carry
rows' bits 1 and 0 are zero for every input, so synthesis removed the sum's low bits. The RTL now takes combine0 from
``count[9]`` and registers bits 31 to 2 only (runs/rtl_freeze.rst, with a SAT proof in tests/proofs). After:
``10044 of 10044 registers' next states proved equal to the RTL``. Bench, coverage, mutants, gatesim and equiv pass on
the changed RTL.

**clocks.** ``slew/func/TT 60.693 ps (at most 60) ... 38 of 9864 pins over`` in closure_base. The balance read rising
slew only and stepped a driver down whenever its slew was under 80% of the bound, so the last pass could leave a leaf
at its smallest size: in tree_v6 a BUFx8 leaf of 24 flops ended as a BUFx2 at 94.4 ps rise at SS (64.3 ps at TT). The
balance now reads the larger of rise and fall, steps down only under 60% of the 75 ps bound, and ends with slew passes
that step every driver over the bound up, at the tree stage on estimates and at the ECO on extracted wires. The
tree stage then ended at 69.7 ps worst at SS and the ECO at 64.0 ps. After: ``slew/func/TT 52.21 ps ... 0 of 9864 pins
over``.

**electrical.** tree_v5 had 0.368 ns at SS on the copied clock gates' ENA and SE pins, since a gate's copies shared its
enable nets and one AND2 or register drove up to a hundred gate pins across the core. The tree stage now gives those
nets buffer trees of their own: gate pins are clustered like sinks (at most 12 pins, 8 fF and 60 um a cluster), each
cluster gets a BUFx4f at its centre, and the buffers are clustered again (73 buffers in the core, 5 in the lanes). The
ECO's slew repair stays as a fallback. After: worst data slew 0.300 ns at SS, on a logic pin.

**routing.** ``rules/Metal_Spacing/M4 1 ... inst:u_fft_pipeline.u_dl0.u_macro and u_fft_pipeline.dl1_read_data[0]``:
DL1's top read-data pin lay 12 nm from DL0's obstruction in their abutted column. flow/macros.tcl now leaves 0.48 um
between stacked macros. Global route of closure_fix1 had no overflow on any layer (13.0% usage), and the router ended
with no marker. The floorplan check and its bad case pass in CI on the new placement.

**Lane margins.** Every row of the lane table was negative in tree_v5 (-50.2 to -7.5 ps), because pin-to-CK (94 to 112
ps at SS) exceeded pin-to-D (47 to 86 ps). The tree stage now adds BUFx2 cells beside the capture flops, one at a time,
until each lane input's latest pin-to-D is within 12 ps of its pin-to-CK at SS: two or three per input (13 in all).
After: every row within 24.6 ps of zero, so at least 35.4 ps to the +/-60 ps budget at SS and FF. The lane table check
now has a margin item (at least 25 ps), which fails on tree_v5's database at 9.8 ps.

**Mutants.** The three survivors (19, 100, 103) are equivalent at the ports, 103 by a unit proof
(runs/mutants.rst). The command refuses a tb/pending beside signoff/pending, so they are recorded there and not as pending
rows. A non-equivalent change next to survivor 103 had passed the bench and now fails it (sweep_lengths).

Setup at the stream inputs
--------------------------

closure_fix1's tree stage gave its stream inputs larger hold cells than closure_base's, and setup after routing was
-26.4 ps at SS on ``m_axis_tready`` and ``s_axis_tdata`` paths, against +13.3 ps in closure_base. The two inputs carried
HB4 delay cells (68 and 34 ps at FF, 104 and 169 ps at SS) with 71 and 28 ps of hold slack left at FF. The tree stage
repairs hold on estimated clocks, whose clk_core skew reads 92 to 106 ps against about 55 ps extracted. In closure_fix1
the ECO's setup repair recovered this with 58 threshold swaps (+15.3 ps at the end). closure_rel1 adds a hold cell trim
to the ECO: each delay cell on a path under 20 ps of setup slack takes the fastest master that keeps 10 ps of hold at its
output. Both cells went from HB4xp67 to HB1xp67.

The worst hold is the FFT delay line in both runs (``u_delay5.line_re[4][1]`` to ``line_re[5][1]`` at FF), two flops
with no logic between them, so hold rests on the skew between their leaves and the hold cells that the ECO adds. The
insertion delay rose by 6 ps with the slew bound, which keeps larger leaf drivers on the latest gated leaves (the FFT
delay lines behind the flattened FFT gates).
