Release 2.1: run of record ``rec_2_1``
======================================

Run ``rec_2_1`` is release 2.1's third layout and its run of record. It builds the RTL of release 2.1 (the two
channel-logic mends, runs/release_2.1.rst) with the clk_core tree of runs/tree_2.1.rst, whose trunk and node nets keep
double spacing on M6 and M7 only (commit ccdfc83), and with a final hold stage that commit 230ca9d added after the
run had shown a hold miss at FF (below). No RTL, constraint or limit changed after ``rel_2_1``.

The run
-------

Two clean clones beside the folder of the locked limits, at 8 flow threads:

- /work/r27 at commit 667ceb5, empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` from 00:14 UTC built the
  flow to the GDS. As it reached the sign-off command, that command was stopped and the same make was started again
  with ``SIGNOFF_THREADS=14`` (every flow stage was current by content, so it went straight to the sign-off command).
  The final stage's report gave hold -3.4 ps at FF, and that sign-off run was stopped after 27 minutes, with the
  checks up to ``drc`` passed, once the final hold stage below had been written.
- /work/r28 at commit 230ca9d, with a copy of /work/r27's build folder: ``make eco`` ran only the new final hold stage
  (every earlier stage current by content), then ``make gds``, ``make signoff SIGNOFF_FLAGS=--record
  SIGNOFF_THREADS=14`` (the first sign-off run of this database, below) and ``make views``. Pulled to commit d5d9aea
  (signoff/pending emptied; no flow input changed), the same clone ran ``signoff run --record`` and ``signoff run
  --release`` side by side.

The synthesis netlist has the MD5 of ``rel_2_1``'s and ``tree_2_1``'s, 2b643043b48461fb0cf789b571088fed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock time (UTC)
     - Stages
   * - 00:14 to 00:30
     - setup and synthesis (3 min), scan, floorplan, macros, pins, power grid, spare cells, global placement
       (9 min), stitching, repair and detailed placement (/work/r27)
   * - 00:30 to 00:56
     - tree stage (9 min) and global route (17 min, no overflow: 13.4% of the resources used, M3 the fullest at 27.9%)
   * - 00:56 to 01:33
     - detailed route: 0 violations, 661,310 um of wire, 756,912 vias; the router's own figures ``cpu time =
       03:23:20, elapsed time = 00:30:19, peak = 14435.90 (MB)``
   * - 01:33 to 01:56
     - ECO stage (23 min): 397 cells new, resized or moved, 15 removed
   * - 01:56 to 02:17
     - shift stage: 77 buffers and delay cells for slew and shift-mode hold
   * - 02:17 to 02:37
     - clock slew stage (14 drivers stepped up, 37 nets routed again, 0 violations), fill and final reports, GDS
       (0 errors)
   * - 02:37 to 03:05
     - sign-off command on that database (stopped, above); ``make views`` on it (superseded)
   * - 02:41 to 03:05
     - final hold stage (/work/r28): extraction (5 min), one HB1xp67, detailed route (8 min, 0 violations); final
       reports and GDS (0 errors)
   * - 03:06 to 04:26
     - sign-off command (``--record``, 14 threads, to 03:54), then ``make checks``; ``make views`` beside it (03:06 to
       03:13), then ``make views-check`` and ``make views-check-bad``
   * - 03:57 to 05:07
     - at commit d5d9aea, two whole sign-off runs side by side at 7 threads each: ``--record`` (default output
       folder) and ``--release`` (its own ``--out``); ``make views-check`` against the release run's report after them

The machine ran the router's pin access about 1.6 times slower than in ``rel_2_1`` (cpu time 00:37:43 against
00:23:31 for the same step), so the router's steps took longer than the same steps there. The spacing rule on M6 and
M7 alone costs no memory: the first detailed route peaked at 14.4 GB, as in ``rel_2_1`` (14.9 GB), where
``tree_2_1``'s rule on every layer took 30.1 GB.

Clock tree
----------

The ECO stage's balance on the extracted wires:

.. code-block:: text

   clock tree: balance pass 3, region drivers: median 267.4 ps, spread 254.1 to 285.1 ps, 5 resized
   clock tree: balance pass 3, leaf drivers: median 303.4 ps, spread 284.0 to 322.0 ps, 11 resized

This is ``tree_2_1``'s tree within 0.6 ps at the medians (267.7 and 304.0 ps there).

Final hold stage
----------------

The clock slew stage stepped 14 drivers up after the ECO stage had repaired hold. One of them, ``core_leaf_22``
(BUFx2 to BUFx4f), drives ``u_segment_buffer.macro_enable[3]``, whose path to the ce_in pin of
``u_segment_buffer.u_sb3.u_macro`` needs the macro's 50 ps of hold. The final report of /work/r27's database:

.. code-block:: text

   fast hold_wns -3.4 hold_tns -3.4 hold_failing 1

flow/final_hold.tcl (commit 230ca9d) runs after the clock slew stage on a copy of its database with a SPEF extracted in
a session of its own, puts a cell ahead of each functional endpoint under 5 ps, and routes the new cells' nets:

.. code-block:: text

   hold: 1 endpoints under 5.0 ps
   hold: -3.4 to 7.0 ps at u_segment_buffer.u_sb3.u_macro/ce_in with HB1xp67_ASAP7_75t_R, setup 743.8 to 712.6 ps
   hold: 1 cells added, 0 endpoints left, 2 nets routed again

The final stage's report then:

.. code-block:: text

   # final: slow setup_wns 4.1 setup_tns 0.0 hold_wns 24.9      fast setup_wns 109.0 hold_wns 7.0

Sign-off
--------

The first sign-off run on /work/r28's final database (commit 230ca9d, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14``, 03:06 to 03:54) passed every check but one:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row kermesite_pc:goals:power_mw: remove the row
   figures: bench_cycles_per_segment=2048 synth_cells=69349 die_area_um2=79170 core_area_um2=76615 cell_area_um2=11238 wire_length_um=6.6119e+05 power_mw=73.197 period_ns=1 setup_slack_ns=0.004143 hold_slack_ns=0.005833 timed_endpoints=46720 exceptions=15 excepted_endpoints=290 max_delays_ns=3
   SIGNOFF FAIL kermesite_pc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power goal is met (73.197 mW against 73.4 mW; clock network 5.069 mW, registers 6.261, combinational 6.250), so
the pending row had nothing under it. Commit d5d9aea empties signoff/pending, and two whole sign-off runs followed
side by side on the same database in the same clone, from 03:57:

.. code-block:: text

   signoff run signoff/kermesite_pc.toml -j 7 --release --out /var/cache/kermesite/r28_release
   PASS  rtl          6 of 6 items passed, 2736 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kermesite_pc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/kermesite_pc.toml -j 7 --record
   FAIL  rtl          4 of 6 items passed, 3087 s
           fail registers: 1240 of 9970 registers' next states differ from the RTL: u_output_reorder.waiting, u_segment_buffer.read_offset, u_segment_buffer.read_phase, u_fft_pipeline.u_delay0.held_im[0], u_fft_pipeline.u_delay0.held_im[10] and 1235 more
           fail macros: 22 of 3301 macro inputs differ from the RTL: u_spectrum_buffer.u_spec1.u_macro/addr_in[0], u_spectrum_buffer.u_spec1.u_macro/addr_in[1], u_spectrum_buffer.u_spec1.u_macro/addr_in[2], u_spectrum_buffer.u_spec1.u_macro/addr_in[3], u_spectrum_buffer.u_spec1.u_macro/addr_in[4] and 17 more
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL kermesite_pc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run is release 2.1's sign-off verdict: SIGNOFF PASS, nothing pending, ``lock`` and ``record`` passed (its
figures within the check's tolerances of those then in runs/signoff.csv, which were ``rel_2_1``'s, since the
``--record`` run wrote its own half a minute after the release run had ended). The ``--record`` run wrote the figures now in runs/signoff.csv, which equal
the first run's to the digit, and failed only the rtl check. Its failure has the counts of ``rel_2_1``'s first sign-off
run (runs/release_2.1.rst), and as there the check had turned to its third reading of the RTL
(``read_slang-optimised``): 111 registers of the RTL and 15 of the final netlist found no partner, among them
``u_output_reorder.waiting``, ``u_segment_buffer.read_offset`` and ``read_phase``. The same RTL and final netlist passed
the check in the release run (10,074 of 10,074 registers) and in the first run (994 s). What sends the check to its
third reading was not found; the two failing runs are the two that took longest to reach the check's end.

Figures of the first run, per check (its report.json; the two later runs read the same):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, worst (func, SS)
     - +4.1 ps, ``u_replica_multiply.replica_im[5]`` to ``u_replica_multiply.u_re_im.low_low[14]``
   * - Hold, worst (shift, FF)
     - +5.8 ps, ``s_axis_tdata[27]`` to ``u_control_input.buffer_data[1][27]``; func FF +7.0 ps
   * - Port skew, clk_core at SS / TT / FF
     - 16.0 / 15.8 / 16.6 ps (50)
   * - Clock-pin slew at TT
     - 56.2 ps (60), ``u_interference_detector.level[352]``, behind ICGx5 ``_124003_``
   * - Data slew, worst
     - 0.2565 ns at SS (0.32)
   * - Static IR drop
     - VDD 1.35%, VSS 1.54% (2%), both at ``core_node_4``
   * - Workload power at TT
     - 73.197 mW (goal 73.4)
   * - Equivalence with the RTL; with the synthesis netlist
     - 10,074 of 10,074 registers; 9,907 of 9,907
   * - DRC, LVS, routing
     - pass (258 rules), pass, 0 violations of 81,866 signal nets
   * - Cells placed; cell area
     - 79,734; 11,238 um2

Own checks
----------

``make checks`` (the sub-make of ``make signoff`` in /work/r28) on the final database, with parasitics that each check
extracted itself:

.. code-block:: text

   PASS insertion_SS                   324.4 ps rising edge, not derated, at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 350); flops 265.5 to 324.4, srams 275.2 to 317.4 ps
   PASS skew_SS                        58.9 ps rising edge, not derated, from 265.5 at u_pass_scheduler.event_count[5]$_SDFF_PN0_/CLK to 324.4 at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 80)
   PASS insertion_fall_SS              325.7 ps falling edge, not derated, at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 350); flops 263.8 to 325.7, srams 276.4 to 321.1 ps
   PASS distortion_SS                  5.4 ps at worst (limit 10); 1.3 ps between the insertion delays
   PASS mean_insertion_SS              325.1 ps, mean of the two edges' insertion delays (limit 345)
   PASS insertion_TT                   265.8 ps rising edge (skew 53.0, falling edge 266.8, distortion 4.6)
   PASS insertion_FF                   236.6 ps rising edge (skew 51.3, falling edge 237.8, distortion 4.2)
   clock tree check: 0 failing items
   PASS slvt_share                     7.46% of standard cells are SLVT (limit 32%)
   PASS utilization                    51.70% = (9918.3 um2 of cells, 0 taps among them, + 29691.4 um2 of 23 macros) / 76615.0 um2 of core, 195.696 x 391.500 um (limits 51.5 to 52.5%)
   PASS margin                         smallest margin to the budget 28.7 ps (rx_data1[0] rise SS), at least 25; 24 rows
   lane capture check: 0 failing items
   PASS flops_on_chains                9880 flops in the order files, 9880 scan flops in the database
   PASS chain_16                       384 flops, scan_out inverted 0, links intact; 820 bits compared
   scan shift check: 0 failing items
   shift capture check: 0 failing items

(The TT and FF clock tree lines are shortened here; build/checks/clock_tree.log holds them whole. The scan shift
check passes every one of the 18 chains: chains 0 to 15 hold 569 or 570 flops, 16 and 17 hold 384.) The lane table is committed as
doc/lane_table.rst. The floorplan check on the placed database (``9_place.odb`` of /work/r27, which /work/r28 copied)
passes, with the worst spare distance 27.55 um (``from place8169``), and fails on both of its bad inputs (3 and 6
failing items).

Views
-----

``make views`` in /work/r28 wrote the hand-off views from the final database (8 minutes). ``make views-check`` passed with
0 failing items in each of its three checks, once with the report of the first sign-off run of /work/r28 as
``SIGNOFF_REPORT`` and again with the release run's report (the same database and the same slack):

.. code-block:: text

   PASS setup_func                     worst setup slack 4.14 ps, sign-off 4.14 ps (tolerance 1.0)
   PASS hold_func                      worst hold slack 23.81 ps, sign-off 23.81 ps (tolerance 1.0)
   PASS setup_shift                    worst setup slack 2665.49 ps, sign-off 2665.49 ps (tolerance 1.0)
   PASS hold_shift                     worst hold slack 9.30 ps, sign-off 9.30 ps (tolerance 1.0)
   hand-off constraints check: 0 failing items
   liberty view check: 0 failing items
   abstract check: 0 failing items

The largest difference between a lane arc and the lane table was 1.1 ps (``rx_frame0``, falling-edge setup, SS), within
the check's 5 ps. ``make views-check-bad`` failed each of the three checks on its bad input. The timing views give
clk_core an insertion delay of 260 to 322 ps at SS and 181 to 236 ps at FF (their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs).
