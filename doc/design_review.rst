Kermesite-PC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show. A second reading of the plan against the
requirements added cases S1 to S6. Each row gives the failing case, its severity, the fix now in the plan and the
specification, and the bench run or flow run that covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a greedy "inverse first" scheduler and both channels ready together, the schedule settles into forward,
       forward, idle, inverse, inverse (2,190 to 2,560 cycles per segment) and the spare half of the segment buffer
       overflows within a few segments.
     - serious
     - Fixed slot frame: even slots forward, odd slots inverse, each inverse three slots after its forward, null passes
       when nothing is ready.
     - bench run ``throughput`` (figure at most 2,048, no error flag)
   * - R2
     - A sweep of N segments needs 512(N + 1) samples, so back-to-back 32-segment sweeps at twice the lane rate give at
       least 2,112 cycles per segment even with a perfect pipeline; the figure measured the input.
     - serious
     - In the throughput run the markers come every 512N samples, so each sweep starts on the last 512 samples of the one
       before, and the figure leaves out each channel's first segment.
     - bench run ``throughput``
   * - R3
     - A start counted from lock is unknown to the descriptor sender: lane 1 locking 37 samples after lane 0 puts channel
       1's sweep 37 samples late, and every relock moves it again.
     - serious
     - Pulse marker on the frame bit (12 unit intervals high); a descriptor's start is a delay after the channel's next
       marker.
     - bench run ``lock_staggered``, sample-exact against the model
   * - R4
     - An FFT that advances only while fed deadlocks at the nominal rate: after two forward passes and an empty slot the
       second spectrum never leaves the delay lines.
     - minor
     - The FFT advances every cycle while a valid sample is inside it, and its clock gate opens on that condition.
     - bench run ``workload`` (idle slots at the nominal rate)
   * - R5
     - The kept half of the inverse output depends on the replica convention: conj(FFT(r)) of a 400-sample chirp with
       indices 512 to 1,023 kept returns 399 wrapped samples per segment.
     - minor
     - Replicas are conj(FFT(r)) with r at most 513 samples, and indices 0 to 511 are kept; output m of segment k is
       lag 512k + m.
     - the model and every bench run

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - Core reset at beat 300 of a replica load: a registered ``s_axis_tready`` takes a beat during reset and beat 301 is
       parsed as a header afterwards; ``m_axis_tvalid`` drops in mid-segment without TLAST.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at the reset's asynchronous assertion; ``rst_core_n`` also resets both
       stream partners (integration notes); malformed packets are dropped up to TLAST.
     - bench runs ``core_reset``, ``resets`` and ``malformed``
   * - R7
     - One bad frame bit drops lock for four frames; the running sweep straddles the gap unflagged and later starts shift.
     - serious
     - Lock loss ends the running sweep with a terminator; starts are relative to markers.
     - bench run ``lock_loss``
   * - R8
     - A lane reset while a one-segment sweep fills, or an overflow after segment 9 of 32 has left, produces no beat that
       could carry the error, and the pairing of sweeps to pulses slips.
     - serious
     - Every descriptor yields exactly one end-of-sweep beat; a sweep cut short ends with a terminator beat.
     - bench run ``lane_reset``
   * - R9
     - Reloading hop 3 while channel 0 runs on it mixes old and new bins in the segment in flight.
     - serious
     - A load of hop h holds ``s_axis_tready`` low after its header until no open sweep, queued descriptor or segment in
       the pipeline uses h.
     - bench run ``replica_in_use``
   * - R10
     - At six replicas a descriptor for hop 6 selects no macro and returns zeros unflagged; at nine the rows no longer fit.
     - minor
     - The hop field is 4 bits at every size; a hop at or above ``REPLICA_COUNT`` ends the sweep with a terminator and a
       load of one is dropped; the floorplan is drawn for 8.
     - bench run ``malformed``
   * - R11
     - 32-segment pulses, then 200 of 8 segments, then 32 again: segments 8 to 31 compare with history 200 pulses old.
     - minor
     - A sweep clears the pulse counts at and beyond its own segment count.
     - bench run ``sweep_lengths``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - At 52% of the area beside the macros the core was 150 x 300 um; the south row's macros are 125.4 um wide and
       need four pin channels, which leaves channels of 6 um and rows of 2 um after halos.
     - serious
     - Utilization is counted as the flow and the sign-off command count it (cells and macros over the core), about
       190 x 380 um, with channels of 16 to 24 um.
     - floorplan run, its picture, and the CI floorplan check
   * - R13
     - 52% counted over area that cannot take cells meant about 78% real density.
     - serious
     - As R12; the cell estimate includes the registers and hold buffers at every SRAM's pins.
     - the CI floorplan check (utilization)
   * - R14
     - SRAM power counted twice (Liberty energy plus the specification's estimate), 3 W/mm\ :sup:`2` on the small core, so
       static IR drop could not reach 2%.
     - serious
     - SRAM power counts once, from a run-time Liberty copy with zero power tables; the larger core gives about
       1.1 W/mm\ :sup:`2`; the IR check feeds over 16 um bump footprints on a 50 um array per rail.
     - the sign-off command's power and ir checks
   * - R15
     - An RVT trunk, an AO22 clock mux and an ICGx1 gate give about 400 ps of insertion delay against 350 ps.
     - minor
     - Trunk up the middle with LVT or SLVT buffers, ICGx4 or larger gates, the budget split in the plan.
     - own skew and insertion script after clock tree synthesis
   * - R16
     - The sign-off command's utilisation_pct counts macros, so at 150 x 300 um it would read 84%.
     - minor
     - The definition of R12, which is the same count.
     - own utilization script

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At full load, with ``m_axis_tready`` low from slot 5 to slot 9, the inverse pass fixed three slots after its forward
       pass writes the third segment over the first, unread, with no error.
     - serious
     - An inverse pass starts only with an output buffer reserved and otherwise waits whole two-slot frames; its spectrum
       buffer stays held and forward passes wait, so a long stall ends in a segment-buffer overflow with a terminator.
     - bench run ``stall``
   * - S2
     - A marker missed during lock loss makes every later queued descriptor start one pulse late, on the wrong hop,
       unflagged, until a core reset.
     - serious
     - A channel that goes down ends its queued descriptors with terminators and then waits for a descriptor with the
       restart bit, accepted while it is up.
     - bench run ``lock_loss``
   * - S3
     - A replica load that ends after 600 of 1,024 bins leaves a mix of new and old bins that later sweeps use without
       error; a core reset in mid-load or a never-loaded hop does the same.
     - serious
     - A valid bit per hop, cleared by core reset and by the load's first bin, set only after exactly 1,024 bins with
       TLAST; a descriptor for an invalid hop ends with a terminator.
     - bench runs ``replica_in_use`` and ``core_reset``
   * - S4
     - A lane that stays down keeps a descriptor queued on hop 3; a replica load of hop 3 then holds ``s_axis_tready`` low
       for good and starves the healthy channel. A stopped ``rx_clk`` cannot even report the loss.
     - serious
     - A channel without samples for 64 core cycles is down; a down channel ends its queued and new descriptors with
       terminators, which frees the hop.
     - bench run ``replica_in_use``
   * - S5
     - A sweep of 32 segments that overflows after 8 clears no pulse count, so later pulses compare segments 8 to 31 with
       history that spans the gap.
     - minor
     - A sweep cut short clears the counts from its first segment that did not start, and all of them if none did.
     - bench run ``sweep_lengths``
   * - S6
     - Markers every 16,384 samples with a 32-segment sweep delayed by 600 samples: the next sweep would start inside the
       previous one, and nothing said what happens.
     - serious
     - Each marker takes the next queued descriptor; a sweep that would start more than 512 samples before the end of the
       previous one, or before the previous one has started, ends at once with a terminator.
     - bench run ``overlap``

Release 1.2
-----------

The plan for the power recovery of release 1.2 was read in the same way before the work started. Its cases P1 to P5
are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Release 1.0's database is written at about 70 minutes, the 1.1 ECO and the 1.2 stage take about 30 and 45
       more, and each sign-off run about 40 at 7 threads; run one after another, the three sign-off runs and the
       builds do not fit a session on 15 cores.
     - serious
     - ``make signoff`` rebuilds the three releases and judges release 1.2; ``make signoff-releases`` judges
       releases 1.0 and 1.1 on the same databases, side by side with the 1.2 stage, with thread counts pinned to 15
       in all. The schedule is in the README.
     - run ``power_record``: one ``make signoff-all`` from an empty build folder, with its stage times and its three
       verdicts from one commit (README, Release 1.2). The earlier run ``power_recovery`` found that memory binds as
       well: two release runs beside the stage's router ran 47 GB out, so ``make signoff-releases`` runs them one
       after the other, as in run ``power_record``.
   * - P2
     - Release 1.1's clone of record lay outside the folder of the locked limits, so ``lock`` was not applicable; a
       thinned workload case with a matching model change would have lowered power and still passed.
     - serious
     - The clone of record sits where the lock is found, and ``lock`` must pass in every configuration's run. The
       bench, its cases and the release 1.1 patch are locked.
     - the lock item of each verdict of run ``power_record`` (passed in all three) and of CI
   * - P3
     - A narrowed clock-gate enable in the RTL changes a register's next state in unreachable states, so register
       equivalence with release 1.1 fails, or against a new netlist leaves the port function unproven.
     - serious
     - No RTL change: the new gates are added to release 1.1's netlist, each with an enable that is the complement of
       a hold condition proved over its flops' cones, so every register keeps its next state in every state and
       ``files.synth`` stays release 1.1's netlist.
     - the sign-off ``equiv`` (9,903 of 9,903 registers) and ``rtl`` (10,070 of 10,070) checks of release 1.2 in run
       ``power_record``, and tests/eco (a flop whose mux does not hold gets no gate; no enable follows a flop's own
       state)
   * - P4
     - The own clock-tree check read rising edges only, and the falling-edge figure of the hand-off view was taken as
       carrying the 5% derate. On the check's basis the falling edge reads 367.4 ps at SS on release 1.0 and 368.5 ps
       on release 1.1, and the SS view's 363.5 ps carries no derate either.
     - minor
     - The check prints the falling edge on the same basis (derates off, source latency out) for every corner. Every
       clk_core sink captures on the rising edge, so the insertion and skew bounds stay on the rising edge; view
       figures are quoted as written by the view.
     - the own clock-tree check on the three databases (``make checks``, ``monitor-checks``, ``power-checks``)
   * - P5
     - Goals at the limits would let the recovery spend the thin margins (setup +10.0 ps, hold +4.0 ps, insertion
       349.9 ps and clock-pin slew 59.9 ps would pass).
     - serious
     - Goals and own bounds at release 1.1's figures less a small tolerance: setup at least +12 ps, hold at least
       +4 ps, clock-pin slew at most 55 ps at TT in the configuration, insertion at most 340 ps and skew at most 60 ps
       at SS and lane margin at least 35 ps in the own checks' bounds for the release 1.2 database.
     - the goals of ``signoff/kermesite_pc_power.toml`` and tests/checks/bounds/release_1.2.tcl; in run
       ``power_record`` setup +12.6 ps, hold +6.2 ps, clock-pin slew 53.1 ps, insertion 339.5 ps, skew 58.2 ps
       and lane margin 35.4 ps, all inside them

Release 2.0
-----------

The plan for the release 2.0 base was read in the same way against the requirements, the plan and the state of
releases 1.1 and 1.2 before the work started. Its cases B1 to B6 are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At SS on the own check's basis release 1.1 reaches 339.4 ps rising and 368.5 ps falling. Inverting stages
       share the delay between the edges without shortening it, so both would land near 354 ps, and the rising
       edge would fail too. The balance step read rising arrivals only.
     - serious
     - An INVx8 root and a CKINVDCx16 at the second H-tree level, so the stages between them carry the inverted
       clock; the root inverter is one stage where the buffer was two. The balance step reads the later edge. The
       own check bounds the falling edge at 350 ps, the distortion at 10 ps and the mean of the edges at 345 ps.
     - the own clock-tree check on release 2.0's database and ``check-case-clock-tree-fall``
   * - B2
     - Only release 1.1's design description ran the monitor case; after the fold no run would set bit 9, and a
       mutant that drops the monitor mask would pass.
     - serious
     - design.json runs ``+test=malformed +next=monitor``.
     - the bench and mutants items of release 2.0's sign-off run; the mutants draw of CI on the fold commit caught
       ``u_control_input.monitor[0]`` stuck at 0 in that run
   * - B3
     - CI's release 1.1 step would apply the patch to sources that already hold it; patch exits 1 and five steps
       fail.
     - serious
     - The fold commit removes release 1.1's and 1.2's CI steps, configurations, design description and pending
       row.
     - CI on the fold commit ca81def (19 passed)
   * - B4
     - With every fractional drive on the dont_use lists, XNOR2x2 is smaller and lighter on its inputs than
       XNOR2x1, so no setting moves the 6,134 XNOR2x2 to a cheaper cell.
     - serious
     - Line S's XNOR and XOR rows stay out. The budget made before the first trial is in runs/base_2.0.rst.
     - that budget, and the power goal of the run of record
   * - B5
     - Either choice of spare clock breaks a script: CI's setup check, the tree builder or the floorplan check's
       chain item.
     - minor
     - Spare clocks are on their group's tie-low. The setup check, the tree builder, the scan stitch and the
       floorplan check find spare cells by name, each shown failing once on a bad input.
     - CI's flow checks and the floorplan check with its case ``spare_on_chain``
   * - B6
     - No record gave the MD5 of a release 1.0 synthesis netlist, so a later rebuild could not be compared.
     - minor
     - ``make releases-synth`` extracted d47a942 and synthesized release 1.0.
     - its netlist's MD5, 6c9933036843070e457af4d9fa63c0c2, equal to that of run ``power_record``'s release 1.0
       netlist (README, Release 2.0)

Release 2.1
-----------

Release 2.1 changes the channel logic of release 2.0 in two places. Each row below was worked through the RTL of release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Channel 0 marks a pulse every 600 samples, each descriptor is sent once the marker four pulses before its own has
       passed, and ``m_axis_tready`` is low from 60 to 460 us. The 28-descriptor stop gated the push into the channel
       queues and not ``s_axis_tready``, so the descriptors for the pulses at samples 20,200, 20,800 and 21,400 ended
       their handshakes 38 us before their markers and waited unqueued across them. After the stall every later
       descriptor was taken three pulses late, and each sweep was compressed with another pulse's replica.
     - serious
     - The stop counts descriptors from their handshake at the port until the result logic starts their last segment
       or terminator, and closes ``s_axis_tready`` at 28. A descriptor that the port takes is queued at once unless the
       stream has stopped for a full queue.
     - bench case ``limit_reset`` (fails on release 2.0's RTL: the core reset behind the held descriptor comes early
       and cuts a segment); ``stall_ahead`` runs a stall with descriptors sent two pulses ahead and passes on both
       RTLs, because the bench judges the result stream and not the handshake's time against the marker
   * - C2
     - The lane reset synchronizer in ``clk_core`` clears at once from ``rst_rx0_n``, and its output went straight into
       ``down_event``, which drives ``up``, ``waiting``, ``down_pending`` and ``queue_doomed`` through different logic.
       With the assertion reaching ``down_pending`` one ``clk_core`` cycle after ``up`` (a simulation that models the
       split), a lane reset in mid-sweep gave no terminator, the queued descriptors were not ended, and the next
       segment of the sweep held samples from both sides of the reset. No zero-delay simulation of the RTL fails.
     - serious
     - Two ``clk_core`` flops (``u_core_lane_reset_level0`` and ``1``) between the reset synchronizer's output and the
       channel logic. The read side of the lane FIFO keeps the synchronizer's output as its reset.
     - bench case ``lane_reset_phase`` (22 lane resets per lane in mid-sweep, at assertion phases less than 50 ps apart
       over the ``clk_core`` period, each checked for the sweep's terminator and the queued descriptors' terminators);
       the sign-off crossings check
