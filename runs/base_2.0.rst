Release 2.0: the next base
==========================

Release 2.0 is built from the RTL with release 1.1's function folded into the sources, on release 1.0's outline,
pins, macro places, channels and power grid. Releases 1.1 and 1.2 were changes on a routed database, and release
1.2's report and trials placed the causes of its missed power goal in the base. This note gives each fix with the
report line that asked for it, the budget made before the first trial, the trial and run of record, and what was
tried and left out. Report lines G, U, C, K, F and S are those of release 1.1's power report in
runs/power_recovery.rst.

Function
--------

- Release 1.1's patch was applied to rtl/, model/, tb/ and tests/ with ``patch -s -p1``, and
  ``python3 model/make_cases.py malformed monitor`` wrote the two changed cases, exactly as release 1.1's
  ``make monitor-src`` did. The bench files and cases are then byte for byte the locked ones (``signoff lock``
  passes), and release 1.1's patch, design description and configurations left the head in the same commit.
- design.json runs the monitor case after the malformed one (``+test=malformed +next=monitor``), as release 1.1's
  design description did, so the bench sets the monitor bit at the head.
- The sign-off command's function checks on the folded RTL (CI of commit ca81def): bench 12 runs pass, lines
  99.87%, branches 98.93%, mutants 29 of 30 and 18 of 20. The survivors are release 1.0's three
  (``u_replica_multiply.stage_valid[3]``, ``u_pass_scheduler.spectrum_last``, ``u_interference_detector.total_low``),
  whose arguments and proof are in runs/mutants.rst; no new survivor.
- No RTL changed after the fold. The narrowed enable of line K was worked out but not made (below), so no unit needed
  a port equivalence proof.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Line
     - Cause in release 1.1
     - Fix in release 2.0
   * - F
     - 1,762 flops with a synchronous reset or set and an enable on free-running leaves, each with a hold
       multiplexer (2.16 mW); Yosys ``clockgate`` takes only registers whose enable overrides their reset.
     - flow/synth.tcl rewrites every reset-over-enable flop as enable-over-reset with an enable that opens for the
       enable or the reset (flow/sync_reset_gate_map.v), so ``clockgate`` gates it and no hold multiplexer is left.
       On the folded RTL 190 gates in place of 121, and the flops with an enable on ungated clocks fall from 1,852
       to 483 (groups of fewer than four, and the result stream's 74 pin and skid flops, below).
   * - S
     - 1,834 buffers of BUFx3 to BUFx10 with over 100 ps of slack at every corner (0.596 mW). They are the
       repeaters of timing-driven global placement, sized for slew whatever the slack, not cells of the repair
       stages.
     - flow/repair.tcl steps each placement repeater with 100 ps of setup slack down to BUFx2 of its flavour, unless
       the slew on its net would pass 240 ps. On the 2.0 placement 1,496 stepped and 429 kept.
   * - K
     - Two gates (33 flops of ``u_control_input.buffer_data[0]`` and ``buffer_last[0]``) open in 93.8% of cycles
       while their flops change in 1.5% of them; the enable is ``ready & (buffer_write == 0)``.
     - Not made. Writing the entries on ``accept`` would open the gate only on a transfer, for about 0.04 mW, and
       bring ``s_axis_tvalid`` (450 ps after the mean clock) into a gate enable. The RTL stays release 1.1's.
   * - C, edges
     - The falling edge reaches the clk_core sinks 29 ps after the rising edge at SS (368.5 against 339.4 ps), from
       the rise and fall asymmetry of the BUFx24 stages from the pin.
     - An INVx8 root inverter beside the clock mux (one stage in place of the mux's BUFx24 load and its delay) and a
       CKINVDCx16 at the second H-tree level; the stages between them carry the inverted clock, so their lag
       cancels. The balance step reads the later edge. Swapped into release 1.1's routed database, the two cells
       gave 343.9 ps rising and 348.0 ps falling at SS (distortion 4.1 ps, mean 346.0 ps).

XNOR2x2 and XOR2x2 (line S, 1.03 and 0.20 mW) stay: with every fractional drive on the dont_use lists, XNOR2x2 is
both smaller and lighter on its inputs than XNOR2x1, so no setting moves them, and no routing trial lifted the ban.

Budget before the first trial
-----------------------------

The goal is 73.4 mW on the locked workload run, 2.02 mW below release 1.1's 75.416 mW. The estimate used release
1.1's per-flop figures (1.23 uW for a flop on a free-running leaf, 0.045 uW behind a gate open under 5% of cycles,
3.29 uW for a gate copy) and counts on the 2.0 netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fix
     - Expected (mW)
     - Basis
   * - F, flops behind new gates
     - 1.71
     - 1,443 flops x (1.23 - 0.045) uW, before the result stream's 74 flops were left ungated
   * - F, the new gates
     - -0.33 to -0.70
     - 69 gates, copied once for about 18 flops (release 1.1's mean) or three times each (release 1.1's gates)
   * - S, placement repeaters stepped down
     - 0.2 to 0.3
     - 1,496 of release 1.1's 0.33 uW repeaters at about half their power
   * - K
     - 0
     - not made
   * - Total
     - 1.2 to 1.7
     - against 2.02 needed

The fixes that the report asked for were therefore expected to fall 0.3 to 0.8 mW short of the goal before the first
trial. The hold multiplexers that synthesis no longer builds (3,033 fewer cells) are not in the estimate.

Trials on the way
-----------------

The first trial built the netlist of commit 2f2412f to the tree stage in a clone of its own, with release 1.0's
clock tree. Every later step ran in the clone of the run of record (below), and each change went on from the stage
that it touched.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change tried
     - Result
   * - Release 1.0's floorplan script on the 2.0 netlist
     - It sized the core again at 52% (``floorplan: cells 9923.6 um2, macros 29691.4 um2, core 195.210 x 390.420 um``)
       and moved the outline. The script now keeps release 1.0's core while the netlist fills it within the
       starting utilization bounds: 51.7%.
   * - Line F with every enabled register gated, tree stage
     - ``slow setup_wns -114.1`` at ``_124329__copy1`` (a gate enable) from ``m_axis_tready`` through two HB4xp67
       hold cells; the same input reached ``u_result_output.skid_valid`` at -57.6 ps. The result stream's pin and
       skid registers now keep their multiplexers (74 flops).
   * - Line S, every placement repeater with 100 ps of slack stepped down to BUFx2
     - ``Found 244 slew violations``, ``Inserted 505 buffers in 244 nets``; cell area 40,115 to 40,180 um2 and worst
       placed slack +3.8 to -2.8 ps. Kept only where the net's slew stays within 240 ps: 1,496 stepped, 429 kept,
       23 buffers inserted by repair, area 40,047 um2, worst placed slack +1.8 ps.
   * - ECO stage on the 2.0 routed database
     - ``[ERROR ODB-0390] order_wires failed: net _005362_, shorts to another term`` at extraction, after the slew
       repair had split 78 nets and resized 66 cells with their old wires kept. Clearing the split nets alone
       stopped on the same net; with the nets of resized cells cleared too (245 nets), the stage ran through.
   * - Shift-mode hold stage, first used in the flow
     - ``eco: shift hold -6.7 to 9.7 ps at u_control_input.buffer_data\[1\]\[19\]$_DFF_P_/D with HB4xp67``; 42 cells
       in all, 72 nets routed again. Without it the sign-off hold check in shift mode would have failed at the
       registers that synthesis now gates.
   * - First sign-off run, at commit 9a9ef24 with the shift stage
     - SIGNOFF FAIL, 26 passed: ``fail slew/func/TT: 76.384 ps (at most 60),
       u_interference_detector.pair_total[26]$_DFF_P_/CLK; 63 of 9890 pins over`` and ``fail power_mw: 73.775 (at
       most 73.4)``. The pins hang on ``core_leaf_144``, a BUFx2 leaf driver of 28 flops that the ECO stage's
       balance had stepped down; its slew pass, which judges the wires from before the stage's full reroute, saw
       80.1 ps as the worst, where the final wires gave 107.4 ps at SS. A clock slew stage after the shift stage now
       steps up every region buffer and leaf driver whose loads see more than 60 ps at SS (31 drivers). Its first
       try left 8 overlaps (DPL-0033), since the tree's cells are held FIRM, and the resized ones are now freed for
       the legalizer.
   * - Own checks and views on the final database
     - The scan shift check read ``9876 flops in the order files, 9990 scan flops in the database``, the shift
       capture check ``SE not driven by scan_enable through buffers: 114``, and the views check 114 case-analysis
       conflicts on the spare flops' SE pins and ``There are 114 unclocked register/latch pins``. The checks and the
       shift SDC now find the spare flops by name.

Run of record
-------------

Run ``base_2_0`` is a clean clone of the head beside the folder of the locked limits (/work/t20), with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. The make went on across the commits below: the
shift stage was added while the tree stage ran, and extraction in the ECO stage, the first sign-off run and the first
clock slew stage each failed and were fixed in a commit of their own. Each time the make went on from the stage that
the change touched, and the stages before it were reused, since the content of their inputs was unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock time (UTC)
     - Commit
     - Stages
   * - 01:42 to 02:00
     - 3a18f04
     - synthesis (3 min), scan to power grid (1), spare cells, global placement (11), stitching, repair and
       detailed placement (1); stopped in the tree stage to add the shift stage
   * - 02:00 to 02:45
     - edceace
     - tree (10), global route (4), detailed route (22); the ECO stage stopped at extraction (ODB-0390)
   * - 02:46 to 02:52
     - 9265f4e
     - ECO stage, stopped again at extraction
   * - 02:53 to 04:19
     - 9a9ef24
     - ECO stage (24), shift stage (15), fill and final reports, GDS, sign-off run 1 (42): FAIL on clock-pin slew
       and the power goal
   * - 04:13 to 04:32
     - 701fb1a, b9ca34d
     - clock slew stage (the first try stopped on DPL-0033)
   * - 04:32 to 05:18
     - ab79581
     - fill and final reports, GDS, sign-off run 2 (43 min, ``-j 8``): SIGNOFF OPEN, 27 passed, open: goals (power)

Figures of the final sign-off run:

.. code-block:: text

   figures: bench_cycles_per_segment=2048 synth_cells=69476 die_area_um2=79170 core_area_um2=76615 cell_area_um2=11298
   wire_length_um=6.5664e+05 power_mw=73.778 period_ns=1 setup_slack_ns=0.00989 hold_slack_ns=0.001317
   timed_endpoints=46724 exceptions=15 excepted_endpoints=290 max_delays_ns=3
   SIGNOFF OPEN kermesite_pc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Power
-----

``make power-report`` on the final sign-off run (eco/power_report.py, build/power_report/power_report.rst) against
release 1.1's report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group or kind
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Change (mW)
   * - registers
     - 7.764
     - 6.286
     - -1.478
   * - clock network
     - 5.823
     - 5.660
     - -0.163
   * - of which H-tree and region buffers
     - 2.036 (84 cells)
     - 2.288 (94 cells)
     - +0.252
   * - of which leaf drivers
     - 2.124 (218)
     - 1.570 (151)
     - -0.554
   * - of which balance buffers
     - 0.329 (99)
     - 0.397 (115)
     - +0.068
   * - of which clock gates, clk_core
     - 1.203 (366)
     - 1.282 (458)
     - +0.079
   * - combinational
     - 6.214
     - 6.220
     - +0.006
   * - macro pins
     - 0.116
     - 0.113
     - -0.003
   * - workload power
     - 75.416
     - 73.778
     - -1.638

Ungated flops on clk_core fell from 3,086 (3.908 mW) to 1,797 (2.356 mW); those with an enable type from 1,762
(2.160 mW) to 399 (0.498 mW). Registers fell 1.48 mW and leaf drivers 0.55 mW, but the H-tree and region buffers grew by
0.25 mW, and the combinational group kept its power (6.214 to 6.220 mW). Where the stepped-down repeaters' saving went
in the combinational group was not analysed. The goal is missed by 0.378 mW and stays in signoff/pending.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (``eco_monitor``)
     - Release 1.2 (``power_record``)
     - Release 2.0 (``base_2_0``)
   * - Workload power
     - 75.416 mW
     - 73.852 mW
     - 73.778 mW
   * - Setup, hold (worst, sign-off)
     - +12.4, +4.3 ps
     - +12.6, +6.2 ps
     - +9.9, +1.3 ps
   * - Clock-pin slew at TT; data slew
     - 53.1 ps; 0.3006 ns
     - 53.1 ps; 0.3095 ns
     - 54.9 ps; 0.2557 ns
   * - clk_core insertion at SS, rising and falling
     - 339.4, 368.5 ps
     - 339.5, 368.6 ps
     - 341.3, 348.5 ps
   * - clk_core skew at SS
     - 56.9 ps
     - 58.2 ps
     - 58.3 ps
   * - Lane margin
     - 35.4 ps
     - 35.4 ps
     - 40.8 ps
   * - IR drop, VDD and VSS
     - 1.30%, 1.47%
     - 1.30%, 1.47%
     - 1.31%, 1.47%
   * - SLVT share
     - 7.58%
     - 5.72%
     - 6.56%
   * - Cell area
     - 11,232 um2
     - 11,267 um2
     - 11,298 um2
   * - Starting utilization
     - 51.98% (release 1.0's netlist)
     - the same
     - 51.72%
   * - Spare cells
     - none
     - none
     - 57 groups of 16, worst distance 27.55 um
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass

Not done or unchecked
---------------------

- The power goal (above).
- ``signoff run --release`` on release 2.0, which allows nothing open.
- A rebuild of the head from an empty build folder in one piece; the run of record went on across the fixes above.
- Line K's narrowed enable, and with it any port equivalence proof of a changed unit.
- The spare-cell distance was measured on the placed database (27.55 um); cells that the tree, repair and ECO
  stages added later were not measured.
- ``make releases`` ran only as far as release 1.0's synthesis (``make releases-synth``): MD5
  6c9933036843070e457af4d9fa63c0c2, the same as release 1.0's synthesis netlist of run ``power_record``.
