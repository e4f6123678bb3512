Run power_recovery: release 1.2
===============================

Release 1.2 lowers the workload power of release 1.1 with no change of function. It is a stage on release 1.1's
final routed database (eco/power.tcl, eco/README.rst), with its own sign-off configuration
``signoff/kermesite_pc_power.toml``. This note gives the power report that the fixes answer, the fixes, what was
tried and left out, and the trial runs.

Where the power goes in release 1.1
-----------------------------------

The report was written by ``make power-report`` (eco/power_report.py, eco/slack_cells.tcl) from the sign-off run of
release 1.1 in run ``eco_monitor`` (``build/signoff/kermesite_pc_monitor``): the command's own instance power
(``power/instances.tsv``) at TT with the workload activity of its gate-level simulation (``activity/activity.tcl``),
and SRAM power at the specification's estimate (55.50 mW). Slack per instance comes from one openroad session per
corner and mode on release 1.1's final database.

.. list-table:: Power by group (line G)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock network
     - 820
     - 2.653
     - 3.142
     - 0.027
     - 5.823
   * - registers
     - 9,890
     - 7.174
     - 0.561
     - 0.029
     - 7.764
   * - combinational (fill and taps included)
     - 1,151,155
     - 2.922
     - 3.217
     - 0.075
     - 6.214
   * - macro pins
     - 23
     - 0.000
     - 0.116
     - 0.000
     - 0.116
   * - macro estimate
     -
     -
     -
     -
     - 55.500
   * - workload power
     -
     -
     -
     -
     - 75.416

The groups equal the command's ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw`` to 0.000003 mW; four scan-clock-only cells are clock network here and combinational there.

.. list-table:: Power by top-level unit, largest first (line U)
   :header-rows: 1

   * - Unit
     - Registers
     - Total (mW)
   * - u_fft_pipeline
     - 3,467
     - 8.441
   * - clock tree (top level)
     - 0
     - 4.559
   * - repair buffers (top level)
     - 0
     - 1.590
   * - u_interference_detector
     - 2,037
     - 1.283
   * - u_replica_multiply
     - 594
     - 1.196
   * - u_segment_buffer
     - 729
     - 0.915
   * - u_pass_scheduler
     - 1,202
     - 0.770
   * - the other 12 units
     - 1,861
     - 0.931

.. list-table:: Clock network by kind (line C)
   :header-rows: 1

   * - Kind
     - Cells
     - Total (mW)
   * - H-tree and region buffers (clk_core)
     - 84
     - 2.036
   * - leaf drivers (clk_core)
     - 218
     - 2.124
   * - balance (pad) buffers (clk_core)
     - 99
     - 0.329
   * - clock gates (clk_core)
     - 366
     - 1.203
   * - lane trees and lane gates (rx_clk0, rx_clk1)
     - 46
     - 0.121
   * - other clock cells
     - 7
     - 0.010

Clock gates (line K). Of the 366 clk_core gates, two (``_129441_`` and its copy, 33 flops) are open in 93.8% of
cycles while their flops change in 1.5% of the open cycles; the FFT delay-line gates are open in 57.0% of cycles,
which is the FFT's input duty, and their flops change in 19 to 35% of the open cycles. The full table lists every
gate with its flops and their power.

.. list-table:: Flops on ungated leaves (line F), largest registers
   :header-rows: 1

   * - Register
     - Yosys type
     - Flops
     - Q changes per cycle
     - Power (mW)
   * - u_segment_buffer.write_data
     - $_SDFFE_PN0P_
     - 256
     - 0.74%
     - 0.300
   * - u_interference_detector.pulse_count
     - $_SDFFE_PP0P_
     - 192
     - 0.00%
     - 0.242
   * - u_segment_buffer.assembly
     - $_SDFFE_PN0P_
     - 192
     - 0.74%
     - 0.225
   * - u_interference_detector.blank_mask
     - $_SDFFE_PP0P_
     - 128
     - 0.00%
     - 0.161
   * - u_segment_buffer.word
     - $_SDFFE_PN0P_
     - 128
     - 2.04%
     - 0.155
   * - u_pass_scheduler.event_store
     - $_SDFFCE_PN0P_
     - 96
     - 0.02%
     - 0.119

In all, 3,086 flops sit on ungated leaves and take 3.908 mW; 1,762 of them have an enable in their Yosys type (2.160
mW). Synthesis gates only registers with a plain enable, so those with a synchronous reset or set keep a hold
multiplexer on a free-running clock. A flop behind a gate that is open in under 5% of cycles takes 0.045 uW on
average, against 1.23 uW for these.

.. list-table:: Cells above the smallest drive or faster than LVT, slack above 100 ps at every corner and mode (line S)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - combinational
     - 11,990
     - 2.104
   * - clock network
     - 254
     - 1.997
   * - registers
     - 7
     - 0.009

The largest combinational rows are XNOR2x2 (6,134 cells, 1.032 mW), XOR2x2 (1,454, 0.201 mW) and repair buffers
BUFx5, BUFx6f, BUFx3 and BUFx10 (1,834 cells, 0.596 mW).

The lines of the tool behind the tables:

.. code-block:: text

   instance        cell                 internal_w      switching_w     leakage_w       total_w
   _067408_        INVx1_ASAP7_75t_R    1.6551e-08      3.0640e-08      2.5536e-11      4.7217e-08
   set "::so::activity(u_segment_buffer.write_data\[5\]\$_SDFFE_PN0P_.CLK)" {2e+09 0.499998}
   set "::so::activity(u_control_input.bin_index\[0\]\$_SDFFE_PN0P_.QN)" {8.12171e+07 0.959391}
   SDFHx1_ASAP7_75t_L \u_segment_buffer.write_data[5]$_SDFFE_PN0P_  (.CLK(core_leaf_18_clock), ...
   BUFx4f_ASAP7_75t_SL core_leaf_18 (.A(core_region_1_clock), .Y(core_leaf_18_clock));

Fixes
-----

- Clock gates for flops that hold on ungated leaves (line F). ``eco/gate_enables.py`` proves, from release 1.1's
  final netlist, a condition of one or two nets under which each such flop's next state equals its present state, and
  groups the flops of a leaf that share one. Groups of six or more are kept (``--minimum 6``): 84 gates for 1,178
  flops; groups of three or more gave 170 gates for 1,478 flops and were left out (trials 2 to 6 and the open items).
  ``eco/power.tcl`` hangs each gate on the region net that fed the leaf, with the complement of the condition as its
  enable. The leaf drivers left without loads are removed (line C, leaf drivers). The finder's test (tests/eco) runs
  it on four hand-written netlists (tests/cases/gate_enables). A copy of the finder that keeps nets following the
  flop's own state as candidates passed the first three; the fourth, ``own_state.v``, was added for it, and that copy
  then failed it (one group of six flops, flop 0 with an enable that follows its own output, against flops 1 to 5).
- RVT twins for logic cells and data buffers with slack (line S), and for flops on quiet leaves (the flop clock-pin
  power of line G). ``eco/swap.tcl`` runs on the routed database after every repair, since the twins share footprint
  and pins. A flop's twin has about 3% less clock-pin capacitance (SDFHx1: 0.4915 against 0.4766 fF at TT), which
  moves the arrival of its whole leaf, so flops are swapped only on leaves whose every load is a flop with 100 ps of
  setup and 20 ps of hold slack. The timer carries the worst slew of a cell's inputs to its output, so a swap on a
  side path slows a path that keeps its masters: on trial 1's repaired database the swaps took the worst path from
  +8.18 to +7.72 ps with none of its cells swapped (slew at ``_128663_/Y`` 44.02 to 46.76 ps at the same load and
  the same input slew on the path's own pin). Taking back the 6 swaps within three cells of the side inputs of the
  worst paths left +8.98 ps. The step now does this itself and fails if the worst slack is still lower than before.
- Shift-mode hold and slew repair (``eco/shift_hold.tcl``), which the first trial showed to be needed. Hold is
  mended at each failing register pin by its own cell, within the pin's functional setup slack (trial 8).

Tried and left out
------------------

- ``repair_timing -recover_power 100`` on release 1.1's database. In a session without an incremental global route
  it stopped with a signal 11 in ``grt::GlobalRouter::addDirtyNet``; with one, it had resized 4,082 cells after
  5,100 iterations and about 11 minutes while the worst slack fell from +12.4 to +6.3 ps, below the setup goal.
  Stopped.
- Logic cells stepped down in place. XNOR2x1 and XOR2x1 are wider than their x2 twins (0.648 against 0.594 um), so
  they do not fit at the same origin, and the fractional drives are kept out of placement for their crowded pins. With
  a width check only 10 cells were left, 9 of them stepped down. Left out. The first attempt without the check
  overlapped 2,049 cells (DPL-0033).
- Repair buffers stepped down to BUFx2: 885 of 1,971 kept their margins, but 2,245 nets had to be routed again, and
  the router stopped after 18 minutes with ``[ERROR DRT-1231] Pin u_fft_pipeline.u_delay6.line_im\[5\]\[8\]$_DFF_P_/SI
  does not have access point`` on a net that the stage had not touched. Left out.
- Balancing the new gates and their region and leaf drivers to the old arrivals by steps of size. Region loads
  changed as gates were added and removed, and after eight passes arrivals still lay 35 ps either side of their
  targets. Left out; the trial without it kept insertion and skew inside the bounds.
- Threshold swaps before routing. The router then started with 18,144 markers against 2,048, as if every swapped
  cell's nets had to be checked again, and the trial was stopped; the swaps moved to the routed database.
- Gates for flops without an enable type: 119 gates for 1,331 flops against 117 for 1,319 with enable types only.
  Left out.

Trials
------

Every trial ran the stage on release 1.1's final database of run ``eco_monitor`` (8 threads), and the first was judged
by the whole sign-off run of ``signoff/kermesite_pc_power.toml`` in the main checkout (lock found, 41 minutes at
``-j 7``).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Trial
     - Stage
     - Result
   * - 1
     - 84 gates for 1,178 flops (groups of six or more), release 1.1's repair with 2 ps of hold margin
     - Sign-off FAIL, 26 passed. Passed: lock, equiv (6 of 6), rtl, frozen, gatesim (24 of 24), crossings, power,
       ir, drc, lvs, routing. Failed: ``power_mw: 73.958 (at most 73.4)``; ``hold/shift/SS: -0.004377 ns ...
       s_axis_tdata[4] to u_control_input.buffer_data[1][4]$_DFF_P_/D``; ``slew/func/SS: 13 pins over; worst
       power_gate_71_enable_nand/B 0.5227 ns (at most 0.32)``; record (no row yet). Setup +12.0 ps. Own clock-tree
       check with the release 1.2 bounds: insertion 339.3 ps and skew 57.8 ps at SS, pass.
   * - 2
     - 117 gates for 1,319 flops (four or more)
     - Repair stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10994/Y' and net
       'net10994' ...: found route to 1 pins, expected 13``. The net had gained an enable input in the stage.
   * - 3
     - 117 and 170 gates with threshold swaps before routing
     - The router started with 18,144 markers (2,048 without swaps) and the trials were stopped.
   * - 4
     - 170 gates for 1,478 flops (three or more), repair buffers stepped down
     - Router stopped after 18 minutes: ``[ERROR DRT-1231] Pin u_fft_pipeline.u_delay6.line_im\[5\]\[8\]$_DFF_P_/SI
       does not have access point``.
   * - 5
     - 170 gates
     - Router stopped: ``[ERROR DRT-1231] Pin u_interference_detector.pulse_count\[65\]$_SDFFE_PP0P_/SE does not
       have access point``.
   * - 6
     - 170 gates, a free site beside new cells, a second route of the nets near new cells after DRT-1231
     - The second route of 3,664 nets ended with no marker (37 minutes for the stage). Release 1.1's repair then
       found 46 endpoints short, worst ``-28.311`` ps at ``u_pass_scheduler.event_store\[0\]\[2\]$_SDFFCE_PN0P_/D``,
       and stopped on RSZ-0074 at net10994 as in trial 2.

   * - 7
     - Trial 1's database with the slew and shift-mode hold repair and the threshold swaps
     - Slew repair inserted 5 buffers on 1 net and resized 1 cell; shift-mode hold took 3 delay cells (worst 1.8 ps
       before, 8.7 ps after, on the flow's estimate). The swaps gave 12,640 of 13,360 cells their RVT twin, but the
       final report read ``slow setup_wns -76.0 setup_tns -2376.9 setup_failing 69``, worst at
       ``u_result_output.skid_beat[2]$_SDFFE_PN0P_/D`` through ``hold19930/Y (HB4xp67_ASAP7_75t_R)``, and the lane
       capture spread rose to 45.2 ps (limit 60, margin bound 35). A swapped cell's nets lose their SPEF
       annotation, so the swap session timed them without wires; swap.tcl now reads the SPEF again before each
       check and keeps the 25 cells on the lane inputs. Rerun on trial 1's repaired database, it swapped 12,646
       cells, and the session's own worst slack was then +7.4 ps, below the +10 ps that repair aims at. Trial 8
       showed that the -76 ps came from the shift-mode hold repair, not from the swaps (below).
   * - 8
     - The stage as committed, from ``make power-plan`` with ``--minimum 6`` (84 gates for 1,178 flops) to the finish,
       with flops swapped only on quiet leaves (below)
     - Plan 169 s; power stage 767 s (197 cells added, 23 removed, 369 nets routed again, no router stop); release
       1.1's repair 784 s, worst setup +11.7 ps on the flow's estimate. The shift-mode hold repair (841 s) then put
       ``hold19932 (HB4xp67_ASAP7_75t_R)``, 100 ps at SS, on ``m_axis_tready`` for a shift-mode hold of 1.5 ps at
       ``u_result_output.skid_valid``, since shift mode gives that input 2 ns against a 10 ns period, and the final
       report read ``slow setup_wns -67.7 setup_tns -2040.0 setup_failing 61``, worst at
       ``u_result_output.skid_beat[2]$_SDFFE_PN0P_/D`` from ``m_axis_tready``: the same path and the same kind of
       cell as trial 7's -76 ps. The swaps (171 s) kept the worst slack (-64.24 ps before, -64.14 ps after). A
       rerun with the functional period and port budgets written into the shift session's SDC and
       ``-setup_margin 20`` put the same cell in the same place, so ``repair_timing -hold`` was replaced: each
       failing endpoint now gets its own buffer or delay cell ahead of the register pin, taken only where the pin's
       functional setup slack, written by ``eco/func_slack.tcl`` from a functional session, has room for twice the
       hold that the cell adds. On trial 1's repaired database it mended ``u_result_output.skid_valid`` (1.8 to
       12.7 ps, functional setup 191.6 ps) and ``output_valid`` (5.6 to 16.9 ps) with BUFx2. That session still did
       not see trial 1's sign-off miss at ``u_control_input.buffer_data``: OpenSTA passes no edge through a clock
       gate whose SE is held at 1, so with the case analysis on the ``scan_enable`` port the gated registers go
       untimed in the flow, while the sign-off command times them. The session now holds the scan flops' SE pins at
       1 in place of the port (9,876 pins); it then read -8.5 ps at ``u_control_input.buffer_data[1][4]`` and
       mended 38 register pins (HB3xp67 or HB4xp67 on 28 ``buffer_data`` and ``buffer_last`` pins with 309 to
       358 ps of functional setup, BUFx2 on the rest), leaving 6.2 ps at an SRAM address pin as its worst.
   * - 9
     - Trial 8's power stage, then release 1.1's extraction and repair, ``func_slack.tcl``, the new shift-mode hold
       step, the swaps and the finish, as committed (scripts of commit a29f1b8)
     - Repair 1,066 s, functional slack 74 s, shift-mode hold 995 s (42 cells, 67 nets routed again, the router
       ended with 0 markers), swaps 196 s (7,757 of 8,204 candidates, 2,029 flops on 181 of 661 quiet leaves;
       worst setup +8.49 ps before, +8.03 ps after, +9.29 ps once 13 swaps near the worst paths were taken back),
       finish 100 s. Final report: ``slow setup_wns 12.6``, ``fast hold_wns 6.2``. Sign-off groups frozen,
       electrical, slack, power and clocks (``--only``, 21 minutes at ``-j 7``): all pass; figures
       ``power_mw=73.852 setup_slack_ns=0.012634 hold_slack_ns=0.006157``, clock slew 53.089 ps, shift-mode hold
       +18.7 ps at SS; frozen: 243 cells added, 23 removed, 7,742 resized, 0 moved, 534 nets routed again. Goal
       ``fail power_mw: 73.852 (at most 73.4)``. Own checks with the release 1.2 bounds (``make power-checks``):
       insertion 339.5 ps and skew 58.2 ps at SS (falling edge 368.6 and 65.4 ps, not derated), lane margin
       35.4 ps, SLVT 5.72%, 18 chains shift, shift capture premise holds; the scan check first failed with ``FAIL
       chain_files 0 chain order files in build/power/flow/reports/scan_chains, 18 expected``, and the stage now
       copies release 1.1's chain files, which it does not change.

Power of trial 1 by group, against release 1.1 (eco/power_report.py on its sign-off run):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Trial 1 (mW)
   * - clock network
     - 5.823
     - 5.615
   * - registers
     - 7.764
     - 6.510
   * - combinational
     - 6.214
     - 6.218
   * - macro pins
     - 0.116
     - 0.116
   * - workload power
     - 75.416
     - 73.958

The gates took 1.254 mW off the registers' clock pins and 0.208 mW off the clock network, where the removed leaf
drivers and the lighter leaves outweigh the new gates. What the RVT swaps give on top was estimated on release 1.1's
database with its workload activity: every SDFHx1 flop as RVT takes 0.40 mW off, and every other LVT or SLVT cell off
the clock network 0.24 mW more.

Run of record: power_record
---------------------------

One ``make signoff-all`` in a clean clone of commit d47a942, with an empty build folder, beside the folder of the
locked limits (so ``lock`` is compared). The same command at commit 4d941d1 stopped at once, since no rule made
release 1.1's final netlist (``make[1]: *** No rule to make target 'build/monitor/flow/6_final.v', needed by
'build/power/stamps/plan.sum'.  Stop.``); the run ``power_recovery`` below had built both releases by hand first.
Commit d47a942 adds the two rules. The one command then built release 1.0's flow, release 1.1's ECO and release 1.2's
stage, and judged all three. Release 1.0's final netlist and DEF, release 1.1's netlist, the 1.2 plan and release
1.2's final netlist and DEF have the MD5 of those of run ``power_recovery``, so its tables below hold for this run.
Times and verdicts are in the README (Release 1.2).

- ``kermesite_pc_power``: ``SIGNOFF OPEN kermesite_pc_power (not signed off): 28 passed; open: goals``, the open item
  being ``fail power_mw: 73.852 (at most 73.4)`` on the pending list; ``lock`` 2 of 2 passed; the 14 figures written
  to runs/signoff.csv equal the rows of run ``power_recovery`` (the file was left unchanged).
- ``kermesite_pc``: ``SIGNOFF PASS kermesite_pc: 29 passed``, ``lock`` 3 of 3 and ``record`` 16 of 16 passed (power
  75.398 mW, setup 0.012825 ns, hold 0.004432 ns).
- ``kermesite_pc_monitor``: ``SIGNOFF PASS kermesite_pc_monitor: 30 passed``, ``lock`` 2 of 2 and ``record`` 16 of 16
  passed (power 75.416 mW, setup 0.012364 ns, hold 0.004337 ns), run after release 1.0's at ``-j 4``.
- Own checks: ``make checks`` (release 1.0), ``make monitor-checks`` (release 1.1) and ``make power-checks`` (release
  1.2) each end with 0 failing items in every script; on release 1.2 ``PASS insertion_SS 339.5 ps``, ``PASS skew_SS
  58.2 ps``, ``PASS margin ... 35.4 ps``, ``PASS slvt_share 5.72%``.
- ``make power-views`` (214 s) and ``make power-views-check`` (150 s) on release 1.2's database: 0 failing items in the
  constraints, Liberty and abstract checks.
- ``signoff run --release`` of ``kermesite_pc_power`` on the same database, started when the sign-off run ended (``-j
  6``, 45 minutes): ``SIGNOFF FAIL kermesite_pc_power (not signed off): 29 passed; failed: goals``, the only failure
  being the open power goal, which the release run does not allow; ``lock`` 2 of 2, ``record`` 16 of 16.

Earlier run: power_recovery
---------------------------

``make signoff-all`` in a clean clone of commit 4b819fa, with an empty build folder, beside the folder of the locked
limits (so ``lock`` is compared). Releases 1.0 and 1.1 were built in the same clone at 317ba19, whose files for those
stages are unchanged at 4b819fa; ``make signoff-all`` found them current by their content stamps. Release 1.1's
netlist equals that of run ``eco_monitor`` (same MD5 of ``6_final.v``), and the stage gave the trial's counts (197
cells added and 23 removed by the gates, 42 shift-mode cells, 7,744 swaps). Times and verdicts are in the README
(Release 1.2).

- ``kermesite_pc_power``: ``SIGNOFF OPEN kermesite_pc_power (not signed off): 28 passed; open: goals``, the open item
  being ``fail power_mw: 73.852 (at most 73.4)`` on the pending list; ``lock`` 2 of 2 passed; figures written to
  runs/signoff.csv.
- ``kermesite_pc``: ``SIGNOFF PASS kermesite_pc: 29 passed``, ``lock`` 3 of 3 passed, ``record`` 16 of 16.
- ``kermesite_pc_monitor``: the first run was stopped by the kernel after 5 minutes (``Out of memory: Killed process
  29137 (python3)``), beside the stage's router and release 1.0's run; the run made again by hand in the same clone at the same commit
  (``-j 4``, 54 minutes) gave ``SIGNOFF PASS kermesite_pc_monitor: 30 passed``, ``lock`` 2 of 2 and ``record`` 16
  of 16, with the figures of run ``eco_monitor`` (power 75.416 mW, setup 0.012364 ns, hold 0.004337 ns).
- Own checks: ``make checks`` (release 1.0), ``make monitor-checks`` (release 1.1) and ``make power-checks`` (release
  1.2) each end with 0 failing items in every script.
- ``make power-views`` and ``make power-views-check`` on release 1.2's database: 0 failing items (setup 12.63 ps and
  hold 25.10 ps in func, hold 18.70 ps in shift, as the sign-off run).
- ``signoff run --release`` of ``kermesite_pc_power`` on the same database: ``SIGNOFF FAIL kermesite_pc_power (not
  signed off): 29 passed; failed: goals``, the only failure being the open power goal, which the release run does
  not allow; ``record`` 16 of 16 against the rows that the run of record wrote.

Release 1.2 against release 1.1 (run ``eco_monitor``), from the sign-off runs and the own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Workload power at TT (mW)
     - 75.416
     - 73.852
     - -1.564
   * - Clock network (mW)
     - 5.823
     - 5.615
     - -0.208
   * - Registers (mW)
     - 7.764
     - 6.482
     - -1.282
   * - Combinational (mW)
     - 6.214
     - 6.140
     - -0.074
   * - Macro pins (mW)
     - 0.116
     - 0.116
     - 0
   * - Leakage in all (mW)
     - 0.131
     - 0.105
     - -0.026
   * - Setup (ps)
     - +12.4 (func SS)
     - +12.6 (func SS)
     - +0.2
   * - Hold (ps)
     - +4.3 (shift SS)
     - +6.2 (func FF); shift SS +18.7
     - +1.9
   * - Clock-pin slew at TT (ps)
     - 53.1
     - 53.1
     - 0
   * - Data slew at SS (ns)
     - 0.3006
     - 0.3095 (``power_gate_12/SE``)
     - +0.0089
   * - clk_core insertion, rising, SS / TT / FF (ps)
     - 339.4 / 280.7 / 251.9
     - 339.5 / 280.7 / 252.0
     - +0.1 at SS
   * - clk_core insertion, falling, SS (ps, same basis)
     - 368.5
     - 368.6
     - +0.1
   * - clk_core skew, rising, SS / TT / FF (ps)
     - 56.9 / 51.9 / 52.7
     - 58.2 / 53.4 / 53.1
     - +1.3 at SS
   * - clk_core skew, falling, SS (ps)
     - 64.9
     - 65.4
     - +0.5
   * - Lane margin (ps)
     - 35.4
     - 35.4
     - 0
   * - Static IR drop, VDD / VSS
     - 1.30% / 1.47%
     - 1.30% / 1.47%
     - 0
   * - SLVT share
     - 7.58%
     - 5.72%
     - -1.86 points
   * - Cell area (um2)
     - 11,232
     - 11,267
     - +35
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     -

Power by unit, from ``make power-report`` on trial 9's sign-off folder (the same stage, whose power figure the run of
record repeats to the last digit; mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - u_fft_pipeline
     - 8.441
     - 8.398
   * - clock tree (top level)
     - 4.559
     - 4.239
   * - repair buffers (top level)
     - 1.590
     - 1.567
   * - u_interference_detector
     - 1.283
     - 1.149
   * - u_replica_multiply
     - 1.196
     - 1.191
   * - u_segment_buffer
     - 0.915
     - 0.296
   * - u_pass_scheduler
     - 0.770
     - 0.537
   * - u_control_input
     - 0.199
     - 0.183
   * - u_output_reorder
     - 0.165
     - 0.156
   * - u_spectrum_buffer
     - 0.133
     - 0.130
   * - u_result_output
     - 0.103
     - 0.040
   * - lane FIFOs and receivers
     - 0.377
     - 0.287
   * - other units
     - 0.070
     - 0.063
   * - total logic
     - 19.801
     - 18.236

The largest drops are in the segment buffer (0.62 mW), the pass scheduler (0.23 mW) and the interference detector
(0.13 mW), whose held registers the gates stop; the clock tree's top level lost 0.32 mW, where 23 leaf drivers were
removed. Leakage fell by 0.026 mW in all.

What is open
------------

- The gates of small groups drive light loads from the region net and reach their flops up to about 30 ps before the
  leaf that fed them, so paths into those flops lose setup (trial 6) and, in shift mode, hold against the stream
  inputs (trial 1). The gates need the arrival of the leaf that they replace, by size or by a delay ahead of their
  clock pin, before the plan's small groups can stay.
- Release 1.1's repair script rebuffers with the global route guides of the database, and a net that the stage routed
  again keeps the guides of its old pins (RSZ-0074). Either the stage must leave no setup to repair on such nets, or
  it must write fresh guides for them.
- The threshold swaps took about 1 ps from the worst path although its own cells kept their masters. The cause was
  found to be the timer's slew merging (Fixes); an earlier take-back of the swaps on the paths' nets and on the
  loads beside them made it worse (+6.4 ps), since a load taken back to LVT adds input capacitance. Flops on leaves
  with a path near its limit keep their masters, so part of the 0.40 mW that every flop swap would give is not
  taken.
- With 170 gates the own clock-tree check read ``FAIL insertion_SS 355.0 ps ... at
  u_pass_scheduler.slot_cycle[2]$_SDFF_PN0_/CLK (limit 340)`` and ``FAIL skew_SS 74.8 ps`` on trial 6's routed
  database: the new gates load the region nets, and the leaves that stay on them arrive later. With 84 gates (trial
  1) insertion was 339.3 ps. The region buffers need their drive raised where gates are added, or the plan must
  spread its gates over the regions.
- The power goal (73.4 mW) is missed: 73.852 mW in trial 9 and in the run of record. It stays in signoff/pending
  with its figure and cause. Three attempts missed it: trial 1 (84 gates, 73.958 mW), trial 7 (the same with every
  cell with slack swapped: 73.66 mW, but setup -76 ps from the shift-mode hold cell and flop swaps that moved the
  clock arrivals) and trials 2 to 6 (170 gates: router and repair stops, insertion 355.0 ps and skew 74.8 ps). The
  next attempt is the region buffers sized for the added gates, then the groups of three to five flops (about 300
  more flops), and flop swaps judged with the clock tree.
- The shift-mode hold step takes a cell only where twice the hold that it adds fits in the pin's functional setup
  slack; the factor stands for the slow corner's larger delay and was not measured cell by cell. The sign-off run's
  functional setup check judges the result.
- The insertion bound has 0.5 ps left (339.5 ps against 340 at SS in trial 9), and the lane margin 0.4 ps (35.4 ps
  against 35).
