Release 1.1: monitor bit
========================

Release 1.1 adds a monitor bit to the threshold setting (doc/interface.rst, Threshold setting). With monitor at 1 a
channel still runs its interference detector and flags the segments that it would blank, but zeroes no bin. With
monitor at 0 the block behaves exactly as release 1.0.

The change is made as an ECO on release 1.0's final database. Release 1.0's RTL, bench, flow scripts and sign-off
configuration stay as they are, so ``make gds`` still rebuilds its database, and this folder holds the rest.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``monitor.patch``
     - RTL, model, bench, case generator, model tests and unit benches, as one patch against the release sources
   * - ``design.json``
     - The design description of the patched copy in ``build/monitor/src``
   * - ``cone_patch.py``
     - Finds the changed registers, clock gates and their fan-in cones between the two synthesized netlists
   * - ``patch.tcl``
     - The ECO stage on release 1.0's routed database: cones, new flops, scan, placement and routing
   * - ``extract.tcl``
     - Extraction of the patched database in a session of its own, into ``2_route.spef``
   * - ``repair.tcl``
     - Setup and hold repair on the extracted parasitics with flavour swaps and new buffers only, and routing of the
       changed nets
   * - ``finish.tcl``
     - Fill, final database, DEF, netlist and SPEF of release 1.1
   * - ``image_dump.tcl``
     - Outline dump of the final layout with the ECO's cells marked, for the ECO picture

Flow
----

``make monitor`` runs the steps below, each again only when its inputs change.

1. The release sources are copied to ``build/monitor/src`` and ``monitor.patch`` is applied. The patched generator
   writes the two cases that differ from release 1.0, ``malformed`` (its reserved-bit word now sets bit 10) and the
   new ``monitor`` case.
2. The copy is synthesized with release 1.0's synthesis script into ``build/monitor/synth/1_synth.v``, which is the
   netlist that the ECO's sign-off compares with.
3. ``cone_patch.py`` cuts both synthesized netlists at their registers, macros and ports, and compares every register
   input, clock gate enable and macro input in one miter that ABC's SAT sweeping reduces. What it does not prove
   equal is a root of the patch, together with every new register. The roots' fan-in cones are copied up to the
   registers, or up to a net that the same miter proves equal to a release net still present in the database.
   Synthesis keeps one of several equal registers, and which one may change with the RTL; a new register whose next
   state equals that of a lost one is taken as that register.
4. ``patch.tcl`` opens release 1.0's ``6_final.odb``, removes the filler cells, creates the new flops as scan flops
   on the clock and scan-enable leaf nets of a release flop that shares their clock, copies the cones, moves the
   changed register and gate pins to them, and removes the gates that are left without loads. Each new flop joins
   the scan chain of the nearest core flop. New cells are legalized with every start cell locked, and only the nets
   whose pins changed are routed again.
5. ``finish.tcl`` fills the rows and writes the final files under ``build/monitor/flow``, and make streams the GDS.

The sign-off configuration is ``signoff/kermesite_pc_monitor.toml``. It holds the same locked limits and bumps as
release 1.0's, and its frozen table takes release 1.0's final database as the start.

Release 1.2: power recovery
===========================

Release 1.2 lowers the workload power of release 1.1 without a change of function. It is a stage on release 1.1's
final database and has no RTL change, so ``files.synth`` stays release 1.1's patched synthesis netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``power_report.py``, ``slack_cells.tcl``, ``power_report.mk``
     - The power report of a sign-off run (``make power-report``): power by group, unit and clock network kind, the
       clock gates' open share, the flops on ungated leaves and the cells with slack at every corner and mode
   * - ``gate_enables.py``
     - Finds, for each flop with an enable on an ungated leaf, the nets whose values make its next state equal its
       present state, proves each condition over every value of the flop's cone, and groups the flops of a leaf that
       share one condition into a clock-gate plan
   * - ``power.tcl``
     - The stage on release 1.1's routed database: the planned clock gates and their enable cells, placement of new
       cells with every start cell locked, and routing of the changed nets
   * - ``func_slack.tcl``
     - The functional setup slack of every register input pin, for ``shift_hold.tcl``
   * - ``shift_hold.tcl``
     - Slew repair and shift-mode hold repair after release 1.1's repair script
   * - ``swap.tcl``
     - RVT twins for flops, logic cells and data buffers with slack, on the routed database
   * - ``frozen_except.py``
     - Writes the ``[frozen]`` table of ``signoff/kermesite_pc_power.toml`` from the plan and the removed cells

``make power`` runs the steps below, each again only when its inputs change.

1. ``gate_enables.py`` reads release 1.1's final netlist. Synthesis gates registers with a plain enable only, so
   registers with a synchronous reset or set kept their hold multiplexer on a free-running leaf. For each such flop
   the script builds the truth tables of its next-state cone (up to 18 inputs) and keeps every condition of one or
   two nets, none of them depending on the flop's own state, under which the next state equals the present one.
   The flops of one leaf that share a condition, six or more (``--minimum 6`` in the Makefile), get one gate. Smaller
   groups were tried and left out: their gates load the region nets and arrive early (runs/power_recovery.rst).
2. ``power.tcl`` places each gate as a leaf driver on the region net that fed the flops' leaf, so the flops keep the
   number of stages from the root, and sizes it by pin load with the clock tree's own steps. The enable is the
   complement of the condition, taken from the copy of each net nearest the gate that has 40 ps of setup slack. A
   leaf driver left without loads is removed. New cells are legalized with every start cell locked, and the nets
   whose pins changed are routed again.
3. Release 1.1's ``extract.tcl`` and ``repair.tcl`` follow, the latter with 6 ps of hold margin.
4. ``func_slack.tcl`` writes the functional setup slack of every register input pin, and ``shift_hold.tcl``
   repairs slew on the enable cells' inputs and hold in shift mode, where the stream and lane inputs count from the
   mean ``scan_clk`` arrival. Each failing register pin gets its own buffer or delay cell, the smallest that mends
   it, and only if twice the hold that it adds leaves 25 ps of the pin's functional setup slack; the rest are
   reported. A copy of release 1.1's repaired database is kept as ``3_release11_repair.odb``.
5. ``swap.tcl`` gives logic cells and data buffers with 100 ps of setup slack their RVT twin, where 50 ps of setup
   and 20 ps of hold slack remain, with the SPEF read again before each check. Flops are swapped only on quiet
   leaves, whose every load is a flop with those margins, since a flop's twin changes the clock-pin load of its leaf.
   The cells on the lane inputs keep their masters. The timer carries the worst input slew of a cell to its output,
   so a swap on a side path can slow a critical path: where the worst slack falls, the swaps within three cells of
   the side inputs of the worst paths are taken back, and the step fails if the worst setup or hold slack is still
   below its value before the swaps. Footprint and pins are the same, so no net is routed again.
6. Release 1.1's ``finish.tcl`` fills the rows and writes the final files under ``build/power/flow``.

Because a gate's enable is the complement of a proved hold condition, each gated register has the same next state
as before in every state, and the sign-off command's equivalence check proves the final netlist against release 1.1's
synthesis netlist with the gates taken as enables.
