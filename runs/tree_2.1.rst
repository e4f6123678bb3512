Release 2.1: clk_core tree under the insertion bound
===================================================

Run ``rel_2_1`` left release 2.1 with the own clock tree check failing at SS (355.6 ps rising, 358.7 ps falling,
mean 357.1 ps, against 350 and 345) and the power goal 0.028 mW over. Both come from the tree stage, so the tree
scripts were mended and the layout made again from the same netlist. No RTL, constraint or limit changed.

Causes
------

We read the tree of ``rel_2_1``'s final database stage by stage at SS, with its SPEF.

- The latest sinks hang on region buffers ``core_region_3`` and ``5`` to ``8`` (BUFx24, the largest size), whose
  inputs arrive at 260 to 266 ps where the other region buffers see 235 to 259 ps. They are fed by ``core_node_2``,
  the node of the south-west quarter, whose centre (51, 51) falls on segment buffer macro ``u_sb1``. The old free
  point search moved it 18 um west to (32.7, 51.0), so it drove six of its nine region buffers from 75 to 85 um away,
  and its net's loads spread from 243.8 to 265.7 ps. As the script reads, the search could also bounce between
  abutting macros and end inside one after its four rounds.
- The tree stage sized the drivers on placement estimates with M5's resistance and capacitance, while the tree routes
  on M6 and M7. On the routed database before the ECO (``12_route``, 75 region and 586 leaf drivers) the estimates
  against extraction were:

  .. list-table::
     :header-rows: 1

     * - Clock wire values
       - Mean error of a leaf driver's latency
       - Standard deviation
       - Range
     * - M5 (used)
       - +69.1 ps
       - 6.2 ps
       - +55.4 to +85.0 ps
     * - M6
       - +24.6 ps
       - 4.0 ps
       - +15.0 to +39.2 ps
     * - M7
       - +8.1 ps
       - 3.8 ps
       - -1.1 to +22.2 ps

  The tree stage therefore padded drivers that extraction found late. Five of the ten latest gates of the final tree
  had a pad, which the ECO balance could not take off, and the sign-off power run gives the 89 BUFx4f pads 0.310 mW
  (3.5 uW each).

Fixes and the trial that failed
-------------------------------

Commit e60f8f5 placed every node at the mean of the points that it drives, searched free points on every macro edge
and kept only those clear of all macros, estimated clock wires with M7's values, made the pads BUFx2, and let a padded
driver that comes out late lose its pad before it steps up. A trial of it on ``rel_2_1``'s placement (tree stage,
global and detailed route and ECO at 6 threads) came out later, not earlier:

.. list-table::
   :header-rows: 1

   * - ECO balance on extracted wires
     - ``rel_2_1``
     - Trial of e60f8f5
   * - Region drivers, median (spread)
     - 286.5 ps (267.7 to 308.2)
     - 304.8 ps (280.9 to 323.1)
   * - Leaf drivers, median (spread)
     - 321.7 ps (307.2 to 351.0)
     - 342.2 ps (318.7 to 362.1)

The extra delay sat above the last node level. The first node and the second level had moved to the mean of their
children (the north half's node 16 um up), which lengthened the branches of the H-tree, and on the routed database
``core_trunk_1_clock`` ran on the M7 track next to ``core_node_0_clock``, which comes back down to the south half
beside the trunk: 21.19 fF of wire on the trunk's 100 um where ``rel_2_1`` had 12.06 fF. The second level's input
arrived 27.5 ps later than in ``rel_2_1``.

Commit a0d0b41 keeps the upper nodes at their parts' centres, moves only the last node level to the mean of its region
buffers, and gives the 13 trunk and node nets double spacing (``create_ndr -spacing *2``) at the tree stage.

Run of record
-------------

Run ``tree_2_1`` is a clean clone (/work/r26) beside the folder of the locked limits, with an empty build folder, at 8
threads. ``make signoff SIGNOFF_FLAGS=--record`` started there at commit e60f8f5 and was stopped in its ECO stage once
the trial above had shown the later tree. At commit a0d0b41 the same command ran again in the same clone: the stages up
to detailed placement were current by content (same netlist, MD5 2b643043b48461fb0cf789b571088fed, as in ``rel_2_1``)
and were kept, and the flow ran from the tree stage on.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock time (UTC)
     - Stages
   * - 18:08 to 18:23
     - synthesis, scan to power grid, spare cells, global placement, stitching, repair and detailed placement (commit
       e60f8f5)
   * - 18:23 to 19:16
     - tree, global and detailed route, then stopped in the ECO stage (commit e60f8f5)
   * - 19:19 to 19:37
     - tree (10 min) and global route (no overflow), commit a0d0b41
   * - 19:37 to 21:05
     - detailed route (44 min, 0 violations) and ECO stage (44 min)
   * - 21:05 to 21:52
     - shift stage (47 min)
   * - 21:52 to 23:17
     - clock slew stage (85 min; 18 drivers stepped up). Its detailed route stopped on DRT-1231, the 218 nets near the
       new cells were routed again, and that route ended after 60 iterations with 33 markers
   * - 23:17 to 23:20
     - fill and final reports, GDS (0 errors); make was stopped as it reached the sign-off command

Every detailed route of ``tree_2_1`` was slower and larger than in ``rel_2_1`` and in the trial, which differ from it
only by the upper nodes' places and the spacing rule. The router's own figures for the first detailed route:

.. code-block:: text

   rel_2_1            cpu time = 02:18:48, elapsed time = 00:19:19, peak = 14920.71 (MB)
   trial of e60f8f5   cpu time = 02:26:40, elapsed time = 00:26:20, peak = 14349.69 (MB)   (6 threads)
   tree_2_1           cpu time = 04:49:21, elapsed time = 00:39:50, peak = 30109.97 (MB)

The ECO stage took 44 minutes (23 in ``rel_2_1``) and the shift stage 47 (18). Why a rule on 13 nets would double the
router's work over the whole block was not looked into.

The rule doubled the spacing on every layer, M1 to M5 too, where the node nets reach the pins of the region buffers
and pads. The clock slew stage's route left 33 markers (reports/clock_slew_drc.rpt): 28 metal spacing, 4 shorts and
one cut spacing, 32 of them on M1 and M2, 28 naming a node or trunk net (``core_node_3_clock`` 8, ``core_node_0_clock``
6). The head's tree stage therefore keeps double spacing on M6 and M7 only and the layers' own spacing below (commit
ccdfc83); that rule has not been run through the flow.

The ECO stage's balance on the extracted wires:

.. code-block:: text

   clock tree: balance pass 3, region drivers: median 267.7 ps, spread 254.5 to 286.2 ps, 4 resized
   clock tree: balance pass 3, leaf drivers: median 304.0 ps, spread 284.7 to 323.1 ps, 9 resized

.. list-table::
   :header-rows: 1

   * - ECO balance on extracted wires
     - ``rel_2_1``
     - ``tree_2_1``
   * - Region drivers, median (spread)
     - 286.5 ps (267.7 to 308.2)
     - 267.7 ps (254.5 to 286.2)
   * - Leaf drivers, median (spread)
     - 321.7 ps (307.2 to 351.0)
     - 304.0 ps (284.7 to 323.1)

The clock tree check (``make check-clock-tree``) on the shift stage's database, before the clock slew stage, with
parasitics that it extracted itself:

.. code-block:: text

   PASS insertion_SS        336.1 ps rising edge, not derated, at u_interference_detector.g_power[1].u_bin_power.im_cross[9]$_DFF_P_/CLK (limit 350)
   PASS skew_SS             63.0 ps rising edge, not derated (limit 80)
   PASS insertion_fall_SS   330.9 ps falling edge, not derated, at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 350)
   PASS distortion_SS       8.7 ps at worst (limit 10)
   PASS mean_insertion_SS   333.5 ps, mean of the two edges' insertion delays (limit 345)
   clock tree check: 0 failing items

The final stage's report (SS with 5% OCV, slow and fast corners in one session):

.. code-block:: text

   # final: slow setup_wns 3.3 setup_tns 0.0 hold_wns 26.5      fast setup_wns 108.3 hold_wns 6.7
   slow clk_core insertion 248.6 341.8 skew 93.2

The final tree has 61 pad buffers (89 in ``rel_2_1``). The final layout is drawn in doc/images/layout_tree_2.1.png. The project's checks on the final database (``make checks``, started when make was stopped):

.. code-block:: text

   PASS insertion_SS        325.5 ps rising edge, not derated, at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 350)
   PASS skew_SS             63.8 ps rising edge, not derated (limit 80)
   PASS insertion_fall_SS   326.7 ps falling edge, not derated, at u_fft_pipeline.u_stage5.out_re[18]$_DFF_P_/CLK (limit 350)
   PASS distortion_SS       5.7 ps at worst (limit 10)
   PASS mean_insertion_SS   326.1 ps, mean of the two edges' insertion delays (limit 345)
   clock tree check: 0 failing items
   PASS slvt_share          7.46% of standard cells are SLVT (limit 32%)
   PASS utilization         51.70% (limits 51.5 to 52.5%)

.. list-table::
   :header-rows: 1

   * - Own check, final database
     - ``rel_2_1``
     - ``tree_2_1``
   * - clk_core insertion at SS, rising / falling (350 ps)
     - 355.6 / 358.7 ps
     - 325.5 / 326.7 ps
   * - Mean of the two edges at SS (345 ps)
     - 357.1 ps
     - 326.1 ps
   * - Skew at SS / TT / FF (80 ps)
     - 68.4 / 63.2 / 62.2 ps
     - 63.8 / 55.0 / 51.4 ps
   * - Distortion at SS (10 ps)
     - 9.2 ps
     - 5.7 ps
   * - Setup at SS, hold at FF (final stage report)
     - +3.4 ps, +8.2 ps
     - +3.3 ps, +6.7 ps
   * - Pad buffers on clk_core
     - 89 BUFx4f
     - 61 BUFx2

The lane table check passes with 27.8 ps of smallest margin (``rx_data1[0]``, rising edge, SS; 27.3 ps in
``rel_2_1``). The threshold share, starting utilization, scan shift (18 of 18 chains, 9,880 flops) and
shift capture checks pass: ``make checks`` ended with 0 failing items in every check.

Not run
-------

The whole sign-off command was not run on this database, so its routing and DRC verdicts on the 33 markers and the
rest of its checks are not known. Its power check alone was run on the final database afterwards, in a clone of
commit a0d0b41 beside the locked limits (``signoff run signoff/kermesite_pc.toml --only power,goals -j 4``, its own
``--out``): ``PASS power`` (5 of 5 items, 370 s), ``power_mw=73.201`` (clock network 5.073 mW against ``rel_2_1``'s
5.300), under the 73.4 mW goal. The goals check of that partial run ended in ERROR, since its other two goals need
figures that only a whole run measures.
