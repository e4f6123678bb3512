Kermesite-PC integration notes
==============================

Kermesite-PC is one flat block of the radar processor, placed with its west edge against the receiver front end, its north
edge toward the timing controller and its east edge toward the video processor. This note lists what the block hands to
chip integration and what the chip must provide around it. The ports and their timing are in the Kermesite-PC interface
note.

The run of record for hand-off is ``rec_2_1`` (release 2.1), the flow of commit 230ca9d built from an empty build
folder (runs/record_2.1.rst). Every figure below comes from its final database, its views or the checks run on them,
and each figure names that run. Its sign-off verdict and the project's own checks on the same database are in the
README (Release 2.1).

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views`` from one final database of the flow (``6_final.odb``, with the
SPEF and GDS that the final stage wrote from it). It runs five openroad sessions, one for each mode and then one for each
corner, so that no view mixes two corners.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and how it is made
   * - ``kermesite_pc_func.sdc``, ``kermesite_pc_shift.sdc``
     - Each mode as sign-off reads it, written back by OpenSTA's ``write_sdc`` with every value resolved: the stream
       and scan port budgets carry their reference pin, and the exceptions carry their object lists. They need neither
       the flow's variables nor the sign-off command's helper file. Read at SS on the netlist and SPEF below, they give
       the sign-off run's worst slack (table below).
   * - ``kermesite_pc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views from ``write_timing_model``, one session each, made from the functional hand-off constraints
       without port drivers and loads
   * - ``kermesite_pc.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``. In ``rec_2_1`` it is 200.016 x 395.82 um,
       with 125 signal pins on M4 (west and east) and M5 (north and south), obstructions on M1 to M7, and the M8 and M9
       straps as the ``VDD`` and ``VSS`` pins (54 and 55 shapes)
   * - ``kermesite_pc.v``
     - Netlist of the final database without fill cells and well taps
   * - ``kermesite_pc.spef``
     - Parasitics extracted from the final database with the platform's rules (one set serves every corner)
   * - ``kermesite_pc.gds``
     - The final GDS, streamed by KLayout from the final DEF

In shift mode the hand-off constraints differ from the committed ones in one respect. OpenSTA passes no rising edge
through an ASAP7 ICG whose SE pin is held at 1, so a plain OpenSTA session leaves every gated register unclocked in shift.
The hand-off therefore holds SE at 1 on the scan flops alone, leaves the gates' SE pins free, disables the gates' enable
checks (their Liberty applies them only with SE at 0), and gives ``scan_enable`` the 2 ns tester budget of the other
scan ports so that the gates' SE pins count as constrained. Every gate is open, as in sign-off. The spare flops keep
SE on their group's tie-low and are left out of that case analysis, and in functional mode their 114 clock pins are
the only unclocked register pins that the view check accepts.

``make views-check`` reads the views back, and ``make views-check-bad`` shows each of its checks failing on a bad input.
``SIGNOFF_REPORT`` names the sign-off report whose slack the constraints must reproduce.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - What it holds the view to
     - Bad input
   * - Constraints (``views_sdc.tcl``)
     - A fresh OpenSTA session per mode on the hand-off netlist and SPEF at SS: no warning or error from reading the
       constraints or from ``check_setup`` (unmatched objects, unconstrained endpoints, unclocked registers, loops),
       and worst setup and hold slack within 1 ps of the sign-off report
     - the functional constraints without the ``create_clock`` of ``rx_clk1``
   * - Timing views (``views_liberty.py``)
     - Every lane pin has setup and hold against its own ``rx_clk`` on both edges at every corner, agreeing with the
       lane table of the same database at SS and FF within 5 ps; every stream port has its arcs against ``clk_core``
     - the SS view without the ``setup_falling`` arc of ``rx_frame1``
   * - Abstract (``views_lef.tcl``)
     - Every pin of the pin plan (the groups of the pin placement script) on its planned edge and in its planned order,
       no other signal pin and none above M7, obstructions on exactly M1 to M7, supply pins on M8 and M9
     - ``rx_data0[0]`` and ``rx_data0[1]`` exchanged

We ran ``make views-check`` and ``make views-check-bad`` on the views of ``rec_2_1``, with the whole sign-off run of
the same database as the reference for slack. The results follow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS
     - Hand-off constraints
     - Sign-off
     - Check
   * - ``func`` worst setup slack
     - +4.14 ps
     - +4.14 ps
     - pass
   * - ``func`` worst hold slack
     - +23.81 ps
     - +23.81 ps
     - pass
   * - ``shift`` worst setup slack
     - +2665.49 ps
     - +2665.49 ps
     - pass
   * - ``shift`` worst hold slack
     - +9.30 ps
     - +9.30 ps
     - pass

The lane checks of the three timing views and the abstract passed as well, and each check failed on its bad input. The
check compares the lane arcs with the lane table at SS and FF only. At TT it reads the arcs but has no table to compare.

Lane timing
-----------

The timing views model each lane pin (``rx_data0[1:0]``, ``rx_frame0``, ``rx_data1[1:0]``, ``rx_frame1``) by scalar
``setup_rising``, ``hold_rising``, ``setup_falling`` and ``hold_falling`` arcs against its own ``rx_clk`` pin, one pair for
each capture edge. The rising arcs belong to the rising-edge capture flop of the pin and the falling arcs to the
falling-edge one. A setup value is the latest pin-to-D delay less the earliest pin-to-CK delay plus the flop's setup time,
and a hold value is the latest pin-to-CK less the earliest pin-to-D plus the flop's hold time. Both are taken without OCV
derates and uncertainty, from an ideal edge at the pins. The lane clocks also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so the chip sees each lane tree's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner (``rec_2_1``)
     - Lane setup arcs
     - Lane hold arcs
     - Insertion delay, ``rx_clk0`` / ``rx_clk1``
   * - SS
     - +24.4 to +52.9 ps
     - -16.2 to +32.2 ps
     - 80 to 122 ps / 103 to 144 ps
   * - FF
     - +13.0 to +29.1 ps
     - -6.9 to +15.5 ps
     - 44 to 74 ps / 56 to 89 ps

The view check compares these arcs with the lane capture table. The table's slack holds the 5% derates on the delays,
the uncertainty (30 ps setup, 10 ps hold) and the SDC's port drivers, so the check takes the derates and uncertainty back
out of it: the expected setup is 1,000 - 825 - 30 ps less the setup slack less 5% of the latest pin-to-D and the earliest
pin-to-CK, and the expected hold is 175 - 10 ps less the hold slack less 5% of the earliest pin-to-D and the latest
pin-to-CK. What remains between the two is bounded as follows.

- The table rounds slack and delays to 0.1 ps, which moves an expected value by at most 0.25 ps.
- The table merges rising and falling data. Its derate correction can pick the other transition than its slack, which is
  at most 5% of the pin-to-D spread (at most 10.3 ps at SS in ``rec_2_1``), 0.5 ps.
- The table's BUFx4 drivers on a lane pin (0.66 to 0.68 fF at SS, read on release 1.0's database, whose lane pins and
  first cells release 2.1 keeps) and on its clock pin (0.87 to 0.89 fF) cancel except for their load difference, at
  most 0.23 fF at about 1.6 ps/fF at SS, so 0.4 ps.
- The BUFx4 gives the pins a slew of about 12 ps at SS where the view has an ideal edge. A buffer of that size gains
  about 0.28 ps of delay per ps of input slew at SS, so the first data cell and the first clock cell each move by about
  3.4 ps, and in the same direction, so their difference stays within that.

Together these come to 4.6 ps, and the check allows 5 ps. In ``rec_2_1`` the largest difference was 1.1 ps, on
``rx_frame0``'s falling-edge setup arc at SS.

The block's budget of +/-60 ps between pin-to-D and pin-to-CK on every capture flop starts at its pins, and the data
window of 175 ps either side of each edge is specified at the block pins too. The chip's routes from the front end to
the four pins of a lane (clock, two data bits and frame) must therefore be matched, so that whatever skew the routes add
comes out of the front end's share of the unit interval and not out of the block's window. The pins stand on the west edge
in the front end's order, from south to north: ``rx_clk0``, ``rx_data0[0]``, ``rx_data0[1]``, ``rx_frame0``, ``rx_clk1``,
``rx_data1[0]``, ``rx_data1[1]``, ``rx_frame1``. The front end marks the first sample of each pulse repetition interval on
the frame bit and starts every sample on a rising edge of its forwarded clock.

Clocks and resets
-----------------

- ``clk_core`` is the chip PLL's 1.0 GHz clock, locked to the sample reference, and enters on the south edge. Its
  insertion delay in the timing views is 260 to 322 ps at SS and 181 to 236 ps at FF (``rec_2_1``). The clock tree
  check reads every clock pin without derates and gives 324.4 ps (rising edge) and 325.7 ps (falling edge) at SS, under
  the 350 ps target, at ``u_fft_pipeline.u_stage5.out_re[18]``, with 58.9 ps of skew.
- ``rx_clk0`` and ``rx_clk1`` are forwarded by the front end with their lanes and must keep running during a lane reset.
- Each reset is asserted asynchronously and released through a synchronizer in every domain that it clears, and every
  clock that a reset drives must run while it is low.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum low
     - Source and reason
   * - ``rst_core_n``
     - 16 ns
     - Chip reset. It must also reset the timing controller's control stream and the video processor's result input, so
       that a packet cut by the reset is lost on both sides and neither side is left half way through a packet or a
       segment.
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - 16 ns
     - The front end's lane control, each with its lane clock running

A release takes three edges of a 2 ns lane clock (6 ns). The plan (Clocks, resets and modes) derives the 16 ns, which
leaves margin for metastability and a slow lane clock. The timing views give each reset a setup arc only, against each
clock whose synchronizer it drives, because assertion is asynchronous and its hold is void.

Control and result streams
--------------------------

- The timing controller sends its first descriptor of a channel with the restart bit set, after the lane is up, and again
  after any lock loss, lane reset or core reset. A descriptor's handshake must end before the first unit interval of its
  marker sample at the lane pins.
- The video processor pairs sweeps with pulses by the end-of-sweep beats: every descriptor yields exactly one.
- Both streams are timed against ``clk_core``. Inputs arrive at most 450 ps (control) and 550 ps (result ready) after the
  clock, and outputs must be captured within 450 ps (``s_axis_tready``) and 550 ps (result data) outside the block. These
  budgets count from the mean clock arrival at the block's port registers, so the chip must balance its partners' clocks
  to the block's insertion delay, which the timing views carry.

Test
----

Scan uses 18 chains, all shifted by ``scan_clk`` at up to 100 MHz with ``test_mode`` and ``scan_enable`` held at 1. The
tester holds the three resets at 1 and the functional clocks at 0 during shift, drives ``scan_in`` and samples
``scan_out`` on the rising edge of ``scan_clk``, with 2 ns on each side. Every scan flop is an SDFH (rising edge) or SDFL
(falling edge), which drives only QN, so a chain inverts wherever it passes an odd number of flops.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Ports
     - Domain
     - Flops (``rec_2_1``)
     - Notes
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 569 or 570
     - The even chains hold 569 flops and invert; the odd ones hold 570 and do not
   * - ``scan_in[16]``, ``scan_out[16]``
     - lane 0
     - 384
     - Lane 0's capture flops. The three falling-edge capture flops (``rx_data0[1:0]``, ``rx_frame0``) come first, at
       positions 0 to 2 from ``scan_in[16]``, ahead of the 381 rising-edge flops, so no lockup latch is needed.
   * - ``scan_in[17]``, ``scan_out[17]``
     - lane 1
     - 384
     - Lane 1's capture flops, ordered as in chain 16

The chains hold 9,880 flops in all, and in ``rec_2_1`` the scan shift check shifted every one of the 18 chains intact.
No chain crosses a domain, and none ends on a synchronizer's first stage. The DFT view for the tester is the shift
hand-off constraints together with this table. The chain order of each chain is written by the flow's clock tree stage
into ``reports/scan_chains`` of its build folder.

Spare cells
-----------

From release 2.0 the block carries 57 groups of spare cells for metal-only changes, about one for each 36 um square of
the core that has standard-cell rows. Every placed standard cell has a whole group within 30 um, measured from the
cell's centre to the farthest corner of the group's outline (27.55 um at worst on the placed database of ``rec_2_1``). A
group holds two scan flops (SDFHx1), a clock gate (ICGx1), INVx1, INVx3, BUFx2, BUFx4f, NAND2x1, NOR2x1, AOI21x1,
AOI22x1, OAI22x1, XOR2x2 and AO22x1, all LVT, with its own tie-high and tie-low.

- The spare instances are named ``spare_gN_*``. Their inputs are on the group's tie nets (``spare_gN_logic_high`` and
  ``spare_gN_logic_low``) and their outputs are open, so they appear in the netlist and the GDS but drive nothing.
- The spare flops and gates have their clock pins on the tie-low. They take no clock power, and a timing tool lists the
  114 spare flops as registers without a clock.
- The spare flops are on no scan chain, so the chain table is the same with them as without them.

A metal-only change cuts the tie from each spare input that it uses, routes the input to its new driver and routes the
output to its loads. A spare flop is clocked by cutting its ``CLK`` from the tie-low and routing it to the nearest
``clk_core`` leaf net, or to a leaf clock gate's output when the register needs that gate's enable. Skew and hold at that
leaf are then judged again on the extracted layout. A spare flop brought into use stays off the scan chains unless the
change also stitches it in, which changes the chain table.

Power
-----

- M8 and M9 carry the block's supply mesh, and the abstract gives its straps as the ``VDD`` and ``VSS`` pins.
- The chip's bump plan feeds each rail through 16 um bumps on a 50 um array per rail over the block. On the die of
  ``rec_2_1`` (release 1.0's outline) that is 4 columns and 8 rows per rail (32 bumps each), centred on the die, with the VDD bumps at
  x = 25.0, 75.0, 125.0 and 175.0 um and y = 10.4 um and every 50 um above, and the VSS bumps 25 um north of them. The
  block's IR check feeds the M9 straps under each bump's footprint and assumes exactly that plan.
- The block's own static IR drop is at most 2% per rail. A chip-level drop adds to it, so the chip's budget must leave
  room for the block's share.

What the views leave out
------------------------

- SRAM timing rests on typical-only views (with 10% derates in the constraints), so every Liberty figure whose path
  crosses a macro is an estimate.
- The timing views hold no power, no noise and no OCV tables. Their arcs are scalar or depend on the output load alone,
  and they describe functional mode only. Shift timing is in the shift hand-off constraints.
- The abstract carries no antenna figures, so the chip's nets into the block's pins must be checked on the GDS.
- The SRAM macros appear in the GDS as empty cells under their master names, so the chip's GDS must supply their layout.
- The constraints and timing views were read back at SS only (constraints) and at SS and FF (lane arcs). No chip-level
  timing with the views has been run.

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 are rebuilt from commit d47a942 with ``make releases``, and the integration notes of that
commit describe their views, chains and timing.
