ECO stages
==========

These scripts change a routed database of the head without running the flow again. They start from the head's final
database, ``build/flow/6_final.odb`` (``ECO_START``), and write into a build folder of their own (``FLOW_BUILD``). The
flow's own shift-mode hold stage runs ``extract.tcl``, ``func_slack.tcl`` and ``shift_hold.tcl`` on its routed database
(``ECO_DATABASE``), the flow's final hold stage (``flow/final_hold.tcl``) runs ``extract.tcl`` on a copy of the
clock slew stage's database, those stages and the clock slew stage route with ``route_near.tcl``, and ``make power-report`` runs the power report. The head's make and CI run none of the others
(``cone_patch.py``, ``patch.tcl``, ``repair.tcl``, ``swap.tcl``, ``finish.tcl`` and ``image_dump.tcl``). They ran at
commit d47a942, where release 1.1's monitor bit was made with them on release 1.0's database and release 1.2's power
stage on release 1.1's, and ``make releases`` runs them there to rebuild both releases. Release 2.1 needed none of
them, since its two RTL changes were built by the flow from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``cone_patch.py``
     - Finds the changed registers, clock gates and their fan-in cones between two synthesized netlists, and writes
       the patch that ``patch.tcl`` applies
   * - ``patch.tcl``
     - Copies the cones and new flops into the routed database, joins each new flop to the nearest scan chain,
       legalizes the new cells with every start cell locked and routes only the changed nets
   * - ``extract.tcl``
     - Extraction of the patched database in a session of its own
   * - ``repair.tcl``
     - Setup and hold repair on the extracted parasitics with flavour swaps and new buffers only
   * - ``func_slack.tcl``, ``shift_hold.tcl``
     - The functional setup slack of every register input pin, then shift-mode hold repair at each failing register
       pin within that slack
   * - ``swap.tcl``
     - RVT twins for cells with slack, on the routed database, taken back near the worst paths if slack falls
   * - ``route_near.tcl``
     - Routing of changed nets with the router's search kept near them
   * - ``finish.tcl``
     - Fill, final database, DEF, netlist and SPEF
   * - ``image_dump.tcl``
     - Outline dump of the final layout with the ECO's cells marked
   * - ``power_report.py``, ``slack_cells.tcl``, ``power_report.mk``
     - The power report of a sign-off run (``make power-report``): power by group, unit and clock network kind, the
       clock gates' open share, the flops on ungated leaves and the cells with slack at every corner and mode

A metal-only change would use the spare cell groups (doc/integration.rst, Spare cells) in place of new cells, with a
spare's tie cut and its pins joined to the changed nets. ``patch.tcl`` creates new cells and does not yet take
spares.

The sign-off command's equivalence check then proves the changed database against the new synthesis netlist. A
change made this way needs its own configuration with a ``[frozen]`` table whose start is the database it changed.
