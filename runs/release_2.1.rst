Release 2.1: two channel-logic mends on a new layout
====================================================

Release 2.1 is release 2.0 with two changes to the channel logic, built again by the flow from an empty build folder.
No flow script, constraint or limit changed.

Causes and fixes
----------------

- The 28-descriptor stop (``descriptor_credit`` in rtl/pass_scheduler.sv) gated the push from ``control_input`` into
  the channel queues and not ``s_axis_tready``. While the result port was held, the port kept taking beats into its
  two-entry input buffer and the head descriptor register, so up to three descriptors ended their handshakes and then
  waited unqueued across their markers. The stop now counts descriptors from their handshake at the port
  (``descriptor_taken``: a header beat with TLAST and 1 to 32 segments) until the result logic takes their final
  event, and the count closes ``s_axis_tready`` through ``port_credit``. The push waits only for a full queue.
- The lane reset synchronizer in ``clk_core`` clears at once from ``rst_rxN_n``, and its output went straight into
  ``down_event`` of the channel, which drives ``up``, ``waiting``, ``down_pending`` and ``queue_doomed`` through
  different logic. An assertion that reached some of them before a ``clk_core`` edge and others after it lost the
  lane-down action. rtl/kermesite_pc.sv now takes the channel's lane reset through two more ``clk_core`` flops
  (``sync_bit`` instances ``u_core_lane_reset_level0`` and ``1``). The read side of the lane FIFO keeps the
  synchronizer's output as its reset.
- The other places where a reset synchronizer's output feeds logic that is not a reset were read and left as they are:
  ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the core reset so that they fall at its assertion, as the
  plan specifies, and the FFT's clock-gate enable is held open during the core reset so that the reset reaches its
  flops.

Tests
-----

Three bench cases were added, each chained behind an existing run with ``+next``, so the bench still has twelve runs.

- ``limit_reset`` reaches the limit with 26 descriptors for an ended lane while a channel 0 segment holds the result
  logic, with a core reset behind the next descriptor. On release 2.0's RTL (a scratch copy of its three changed files)
  the bench failed: ``BENCH FAIL at 133177.750 ns: channel 0 core reset where the expected stream has none
  (tests/cases/limit_reset/expected0.txt:518 ...)``. It passes on release 2.1's RTL.
- ``stall_ahead`` runs a 36 us result stall with channel 0 descriptors sent two pulses ahead and the limit reached. It
  passes on both RTLs, because both push the descriptors into the queues in the same cycles and differ only in when
  ``s_axis_tready`` falls, which the bench does not judge against the markers.
- ``lane_reset_phase`` resets each lane 22 times while segment 1 of a 2-segment sweep fills and three descriptors are
  queued, at assertion phases against ``clk_core`` less than 50 ps apart over its period, and checks segment 0, the
  sweep's terminator and the three queued descriptors' terminators. It passes on both RTLs in zero-delay simulation. In
  a scratch copy of release 2.0's RTL with ``down_pending`` seeing the lane reset one cycle after ``up`` (the split),
  it failed: ``BENCH FAIL at 42058.500 ns: channel 0 terminator at tests/cases/lane_reset_phase/expected0.txt:516``,
  with the sweep's segment 1 built across the reset and no terminator. The design review (C2) keeps that case.

The model (model/kermesite_model.py) now carries the 28-descriptor limit and refuses a case in which the port's
reopening could land near a marker. A model fault found on the way, every stall counted twice in the stall bounds, was
fixed. Every earlier case regenerates byte for byte, and ``signoff lock`` passes. pytest on tests/model: 83 passed.

Run of record
-------------

Run ``rel_2_1`` is a clean clone (/work/r25) beside the folder of the locked limits, with an empty build folder. ``make
gds`` (8 threads) ran at commit f889ff4, which holds both RTL changes. The bench cases, the model and the documents
were then pulled (commit f2b4cbd), and ``make signoff SIGNOFF_FLAGS=--record`` ran in the same clone. Its synthesis
stage ran again because design.json had changed, wrote a netlist with the same MD5 (2b643043b48461fb0cf789b571088fed),
and the stages behind it were not run again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock time (UTC)
     - Stages
   * - 12:25 to 12:41
     - synthesis (3 min, 69,372 cells by Yosys's count), scan to power grid (1), spare cells (57 groups), global placement (9),
       stitching, repair (1,514 placement repeaters stepped down, 211 kept) and detailed placement
   * - 12:41 to 13:20
     - tree (13), global route (3, no overflow), detailed route (24, 0 violations)
   * - 13:20 to 14:22
     - ECO stage (23; 481 cells new, resized or moved), shift stage (18; 103 cells), clock slew stage (19; 23 drivers
       stepped up), fill and final reports, GDS
   * - 14:30 to 15:41
     - synthesis again (same netlist), bumps, sign-off run (71 min at ``-j 8``), then ``make checks``
   * - 16:25 to 16:28
     - ``signoff run --only rtl,goals`` at feee844: every rtl item passed (198 s)
   * - 16:33 to 17:29
     - second sign-off run at dc60956 (56 min at ``-j 8``, ``--record``): SIGNOFF OPEN

Stage reports of the flow (SS with 5% OCV, slow and fast corners in one session):

.. code-block:: text

   # cts:    slow setup_wns -86.8 setup_tns -3629.5 setup_failing 78   fast hold_wns 14.2
   # groute: slow setup_wns -7.1 setup_tns -11.0 setup_failing 2      fast hold_wns 15.1
   # route:  slow setup_wns 9.3 hold_wns -0.5                         fast hold_wns -20.5 hold_failing 7
   # final:  slow setup_wns 3.4 hold_wns 24.5                         fast hold_wns 8.2

The ECO stage's report reads the extraction made before its full reroute, and its seven fast-corner hold misses
(macro write-data pins of ``u_hist0``, ``u_hist1`` and ``u_dl3``, and ``u_control_input.buffer_data``) were gone on the
final extraction.

The first sign-off run (commit f2b4cbd, ``make signoff``):

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2944 s
           fail registers: 1240 of 9970 registers' next states differ from the RTL: u_output_reorder.waiting,
           u_segment_buffer.read_offset, u_segment_buffer.read_phase, ...
           fail macros: 22 of 3301 macro inputs differ from the RTL: u_spectrum_buffer.u_spec1.u_macro/addr_in[0], ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 73.428 (at most 73.4) [open: ...]
   figures: bench_cycles_per_segment=2048 synth_cells=69349 die_area_um2=79170 core_area_um2=76615 cell_area_um2=11271
   wire_length_um=6.5886e+05 power_mw=73.428 period_ns=1 setup_slack_ns=0.003441 hold_slack_ns=0.007492
   timed_endpoints=46720 exceptions=15 excepted_endpoints=290 max_delays_ns=3
   SIGNOFF FAIL kermesite_pc (not signed off): 26 passed; failed: rtl; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The second sign-off run (commit dc60956, the pending rows for rtl taken out, ``-j 8``, ``--record``) on the same
database is the run of record's verdict:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1934 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 73.428 (at most 73.4) [open: ...]
   figures: bench_cycles_per_segment=2048 synth_cells=69349 die_area_um2=79170 core_area_um2=76615 cell_area_um2=11271
   wire_length_um=6.5886e+05 power_mw=73.428 period_ns=1 setup_slack_ns=0.003441 hold_slack_ns=0.007492 ...
   SIGNOFF OPEN kermesite_pc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every other check gave the same items and figures as in the first run; rtl proved 10,074 of 10,074 registers and
3,301 of 3,301 macro inputs equal to the RTL.

The rtl miss of the first run
-----------------------------

The check's list of points (``rtl/points.txt``) gave ``only in the RTL: read_start`` and ``read_channel`` among 126
unpaired registers, and ``differs`` for ``u_output_reorder.waiting``, ``u_segment_buffer.read_offset`` and
``read_phase``. The check had read the RTL three ways, and the failing list came from the third
(``read_slang-optimised``, 42 minutes after the first two). In pass_scheduler ``read_start`` and ``forward_event`` are
the same register, and so are ``read_channel`` and ``forward_event_channel``, and synthesis keeps only the latter of
each pair. A trial in a scratch clone with the two written as wires from them passed rtl on the same netlist (6 of 6,
245 s). But the unchanged RTL passed too: ``signoff run --only rtl,goals`` on the same RTL and final database gave
every rtl item passed in 198 s (it failed only its two pending rows, which then had nothing under them), and the second
whole run passed rtl in its first two readings. The first run's miss therefore says nothing against the netlist, and
what sent that run to the third reading was not found. The duplicate registers stay, since the layout is built from
them.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off run)
     - Release 2.0 (``base_2_0``)
     - Release 2.1 (``rel_2_1``)
   * - Verdict
     - OPEN, 27 passed (power goal open)
     - OPEN, 27 passed (power goal open; the first run failed rtl)
   * - Workload power
     - 73.778 mW
     - 73.428 mW
   * - Setup, hold (worst)
     - +9.9, +1.3 ps
     - +3.4, +7.5 ps
   * - Clock-pin slew at TT; data slew
     - 54.9 ps; 0.2557 ns
     - 52.2 ps; 0.2529 ns
   * - Port skew, clk_core (SS)
     - 17.9 ps
     - 19.2 ps
   * - IR drop, VDD and VSS
     - 1.31%, 1.47%
     - 1.54%, 1.47%
   * - Cells after synthesis; cell area
     - 69,476; 11,298 um2
     - 69,349; 11,271 um2
   * - Register equivalence with the synthesis netlist; with the RTL
     - 9,903; 10,070 of 10,070
     - 9,907; 10,074 of 10,074 (the first run: 1,240 of 9,970 differ)
   * - Line and branch coverage; mutants
     - 99.87%, 98.93%; 29 of 30, 18 of 20
     - 99.87%, 99.06%; 29 of 30, 18 of 20

What was not run or failed
--------------------------

- rtl failed in the first sign-off run and passed in the second, on the same inputs. The power goal is missed by
  0.028 mW.
- ``signoff run --release`` was not run, since it allows nothing open.
- The run is two invocations of make in one clone, with commits that touched no flow input pulled between them, and
  the second sign-off run was started by hand with make's command line.
- The project's clock tree check failed its insertion items at SS: ``FAIL insertion_SS 355.6 ps rising edge, not
  derated, at u_pass_scheduler.g_channel[1].u_channel.sweep_started[0][5]$_SDFF_PP0_/CLK (limit 350)``, the falling
  edge at 358.7 ps and the mean at 357.1 ps (limit 345). The clock path of that flop at SS runs ``core_node_2``
  (BUFx24, 73.3 ps), ``core_region_7`` (BUFx24, 73.5 ps) and clock gate ``_123931_`` (ICGx5, 24 sinks, 45.3 ps); the
  clock slew stage had left that gate at 68.5 ps slew, since no larger ICG exists. No fix was made in this run.
- The other own checks passed on the final database: threshold share (SLVT 7.43%), starting utilization (51.70%),
  lane table (smallest margin 27.3 ps, ``rx_data1[0]`` rising edge at SS, where release 2.0 had 40.8 ps), and the scan
  shift and shift capture checks. ``make views``, ``make views-check`` (setup and hold in both modes equal to the
  sign-off run's) and ``make views-check-bad`` (each check failed on its bad input) ran on it, and the floorplan check
  on its placed database passed (spare distance 27.55 um).
