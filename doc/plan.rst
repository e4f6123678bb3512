Kermesite-PC plan
=================

Kermesite-PC is the pulse compressor of the marine radar processor. It takes two receive channels of complex 16-bit I/Q
samples at 62.5 MS/s, correlates each channel with the replica of the transmitted hop by overlap-save fast convolution,
blanks interference in the frequency domain, and streams the compressed range samples out. One instance serves both
channels. It is hardened flat in ASAP7 at 1.0 GHz as the level ``kermesite_pc``, with about 50,000 standard cells and
23 SRAM macros. The ports, packet formats and every outcome seen at the ports are in the Kermesite-PC interface note.

Function
--------

Each lane is captured, deserialized and aligned in its own clock domain and crosses into ``clk_core`` through an
asynchronous FIFO. Everything after the FIFOs runs on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Unit
     - Function
     - Memories
   * - ``lane_receiver`` (x2)
     - DDR capture, frame alignment and lock, pulse marker, 32-bit sample words
     - none
   * - ``lane_fifo`` (x2)
     - Gray-pointer asynchronous FIFO of 8 words into ``clk_core``
     - flops
   * - ``segment_buffer``
     - per-channel circular store of 2,048 samples, overlap-save reads
     - SB0 to SB3
   * - ``pass_scheduler``
     - channel states, sweeps, slot frame, overflow, terminators
     - none
   * - ``fft_pipeline``
     - 1,024-point radix-2\ :sup:`2` SDF, natural order in, bit-reversed out
     - DL0 to DL4
   * - ``spectrum_buffer``
     - ping-pong store of one forward spectrum each
     - SPEC0, SPEC1
   * - ``interference_detector``
     - sub-band log power, median of four pulses, blank mask, pulse counts
     - HIST0, HIST1
   * - ``replica_store``
     - resident hop replicas, loaded from the control stream
     - REP0 to REP7
   * - ``replica_multiply``
     - blanking, spectrum times replica, conjugation
     - none
   * - ``output_reorder``
     - ping-pong store, 512 valid samples in natural order
     - OUT0, OUT1
   * - ``control_input``
     - packet parser, descriptor queues, thresholds, replica loads
     - none
   * - ``result_output``
     - result stream, TUSER, terminators
     - none

The sizing parameter ``REPLICA_COUNT`` sets the number of REP macros. The hop field stays 4 bits at every size.

Pipeline and slot frame
-----------------------

The FFT takes one sample per cycle. A pass is 1,024 cycles, and the scheduler runs a fixed frame of slots of 1,024 cycles:
even slots carry forward passes and odd slots inverse passes. A slot with nothing ready carries a null pass. The FFT advances
every cycle while a valid sample is inside it, and its clock gate is open on that condition only.

- A forward pass reads one segment of 1,024 samples from the segment buffer and writes the bit-reversed spectrum, scaled
  to 16 bits, into a free spectrum buffer, four consecutive outputs per word.
- The detector then reads that buffer once, in 256 cycles, and forms the blank mask of the segment. It finishes before the
  slot of the inverse pass starts.
- The inverse pass, normally three slots after the forward pass, reads the spectrum buffer in natural bin order, zeroes the
  blanked sub-bands, multiplies each bin by the replica bin, conjugates the product and feeds the FFT. The FFT output is
  conjugated and scaled on its way into an output buffer.
- The output reorder keeps the 512 valid samples (the even output positions) and the result port reads them in natural order.

A spectrum buffer is held from its forward slot to the end of its inverse slot, so two buffers give one segment per two
slots, or 2,048 cycles. Two channels at 62.5 MS/s need one segment each per 8,192 ns, so the pipeline is half loaded at the
nominal rate, and full when both lanes run at twice that rate.

Scheduling rules
~~~~~~~~~~~~~~~~

- A segment is ready when its last sample has been written. At the start of an even slot the scheduler starts the forward
  pass of a ready segment if a spectrum buffer is free. When both channels are ready, the channel that did not have the
  previous forward slot goes first.
- At the start of an odd slot the scheduler starts the inverse pass of the oldest held spectrum whose forward pass started
  at least three slots earlier, but only if an output buffer is free, and reserves that buffer. Otherwise the inverse pass
  waits for the next odd slot, so a stalled result port defers it by whole two-slot frames.
- An output buffer is freed when the result port has accepted its 512th beat. Output buffers are therefore used in turn.
- A segment's samples stay in the segment buffer until its forward pass ends. A sample that would overwrite such a sample
  overflows its channel: the sweep that needs the sample ends with a terminator, after its started segments.
- While the result port keeps up, a segment waits at most 2,048 cycles for a forward slot, or about 4,096 cycles at full
  load when both channels become ready within the same two-slot frame. A channel's 2,048 samples hold the segment's 1,024
  and 1,024 more, which last 8,192 cycles at twice the nominal rate, so that wait never overflows.

Sweeps and terminators
~~~~~~~~~~~~~~~~~~~~~~

Each channel holds at most four open sweeps (taken by a marker, not all segments started), which the interface note's rules
bound: a new sweep must start after the previous one started and no more than 512 samples before its end. Result events
are queued in each channel's descriptor order: a segment when its forward pass starts, a terminator once its cause is seen
and every earlier sweep of the channel has queued its last event. A sweep ended at its marker therefore waits behind the
segments of the sweeps still open before it. The result port serves the queue in order.

Words are written to the segment buffer whole, so a segment is ready up to three samples after its last sample arrives. A
forward pass starts only while its first sample is at least 16 samples from being overwritten, which covers the lag of the
flags and bursts from the lane FIFO; a segment inside that guard counts as overflowed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 8 44

   * - Name
     - Master
     - Words x bits
     - Ports
     - Use
   * - SB0 to SB3
     - fakeram_256x128
     - 256 x 128
     - 1
     - SB0 and SB1 channel 0, SB2 and SB3 channel 1; four samples a word
   * - SPEC0, SPEC1
     - fakeram_256x128
     - 256 x 128
     - 1
     - forward spectrum, four consecutive output positions a word
   * - HIST0, HIST1
     - fakeram7_256x256
     - 256 x 256
     - 1
     - one per channel, 32 segments x 8 words
   * - REP0 to REP7
     - fakeram_256x128
     - 256 x 128
     - 1
     - one hop each, four bins a word in natural order
   * - OUT0, OUT1
     - fakeram_256x128
     - 256 x 128
     - 1
     - inverse output, one segment each (128 words used)
   * - DL0
     - fakeram_256x64
     - 256 x 64
     - 1
     - 512-sample delay, two 16-bit samples a word, reads and writes alternate
   * - DL1
     - fakeram7_128x64
     - 128 x 64
     - 1
     - 256-sample delay, as DL0
   * - DL2
     - fakeregfile_64x64
     - 64 x 64
     - 2
     - 128-sample delay, two 16-bit samples a word
   * - DL3
     - fakeregfile_64x64
     - 64 x 64
     - 2
     - 64-sample delay, one 17-bit sample a word
   * - DL4
     - fakeregfile_32x46
     - 32 x 46
     - 2
     - 32-sample delay, one 18-bit sample a word

Delays of 16 samples and less are flops. No single-port macro has a write mask, so every word is assembled in flops and
written whole, and the register files' masks are tied to ones. fakeram7_128x64 ships no model and the register files'
models have other port names, so the project has its own models of these three masters (tests/models).

Word layouts
~~~~~~~~~~~~

A complex value is {I, Q} with I in the upper half. In a 128-bit word, lane j (0 to 3) is bits 32j + 31 to 32j.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Memory
     - Word w, lane j
   * - SB
     - sample at position 4w' + j of the channel, where w' counts words modulo 512 across the channel's two macros
       (w' below 256 in the first)
   * - SPEC
     - FFT output position t = 4w + j, which holds bin rev10(t) = rev8(w) + 256 rev2(j), so lanes 0 to 3 hold bins
       rev8(w), rev8(w) + 512, rev8(w) + 256 and rev8(w) + 768
   * - REP
     - bin 4w + j
   * - OUT
     - valid output u = 4w + j (the FFT's output position t = 2u), which holds sample rev9(u)
   * - HIST
     - word 8k + b holds sub-bands 8b to 8b + 7 of segment k; sub-band 8b + i sits in bits 32i + 31 to 32i, with pulse p
       (0 newest, 3 oldest) in bits 32i + 8p + 7 to 32i + 8p

Pulse counts (two channels x 32 segments x 3 bits) are flops, cleared by core reset.

Fixed-point plan
----------------

The model (model/) is the reference for every bit, and the RTL matches it exactly. Rounding is always "add half, then shift
right arithmetically". Saturation clamps to the signed range of the stated width. Every butterfly and twiddle output
saturates to its width out.

The FFT is the radix-2\ :sup:`2` decimation-in-frequency algorithm. Five stage pairs p = 0 to 4 work on blocks of
Np = 1024 / 4\ :sup:`p` samples. Within a block, at position i:

1. BF2I pairs i and i + Np/2 (i < Np/2): the upper output is a + b and the lower a - b.
2. BF2II pairs i and i + Np/4 within each half block. In the second half block the lower input b is first multiplied by
   -j, that is (bI, bQ) becomes (bQ, -bI).
3. The twiddle multiplies position i = q Np/4 + r (q = 0 to 3) by W\ :sub:`1024`\ :sup:`e` with
   e = r rev2(q) 1024/Np, where rev2 maps q = 0, 1, 2, 3 to 0, 2, 1, 3. The last pair (Np = 4) has no twiddle.

Output position t then holds bin rev10(t).

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Step
     - Delay
     - Width out
     - Arithmetic
   * - input
     -
     - 16
     - from the segment buffer, or the product of the inverse pass
   * - pair 0 BF2I
     - 512 (DL0)
     - 16
     - scaled: (a + b + 1) >> 1 and (a - b + 1) >> 1
   * - pair 0 BF2II
     - 256 (DL1)
     - 16
     - scaled
   * - pair 0 twiddle
     -
     - 16
     - saturated
   * - pair 1 BF2I
     - 128 (DL2)
     - 16
     - scaled
   * - pair 1 BF2II
     - 64 (DL3)
     - 17
     - full width
   * - pair 1 twiddle
     -
     - 17
     - saturated
   * - pair 2 BF2I, BF2II
     - 32 (DL4), 16
     - 18, 19
     - full width
   * - pair 2 twiddle
     -
     - 19
     - saturated
   * - pair 3 BF2I, BF2II
     - 8, 4
     - 20, 21
     - full width
   * - pair 3 twiddle
     -
     - 21
     - saturated
   * - pair 4 BF2I, BF2II
     - 2, 1
     - 22, 23
     - full width

Twiddles come from a quarter-wave table of 257 entries, C[k] = floor(16384 cos(pi k / 512) + 0.5) for k = 0 to 256. For
e = 256 q + r (q = 0, 1, 2), cos and sin of 2 pi e / 1024 are (C[r], C[256 - r]), (-C[256 - r], C[r]) and (-C[r], -C[256 - r]).
The twiddle is W = c - j s, so a sample x becomes

- yI = (xI c + xQ s + 8192) >> 14
- yQ = (xQ c - xI s + 8192) >> 14

each then saturated to the width of the pair.

Scaling around the FFT:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Point
     - Arithmetic
   * - spectrum store
     - X (23 bits) to 16 bits: sat16((X + 16) >> 5), for I and Q
   * - blanking
     - every bin of a blanked sub-band becomes zero before the product
   * - product
     - P = S R (complex, 16 x 16 bits); PI = sat16((SI RI - SQ RQ + 2\ :sup:`14`) >> 15), PQ likewise with SI RQ + SQ RI
   * - FFT input
     - conj(P): (PI, sat16(-PQ))
   * - result
     - Y (23 bits): I = sat16((YI + 16) >> 5), Q = sat16((-YQ + 16) >> 5)

Interference detector
~~~~~~~~~~~~~~~~~~~~~

Each spectrum splits into 64 sub-bands of 16 bins, sub-band b holding bins 16b to 16b + 15. Its power is the sum of
SI\ :sup:`2` + SQ\ :sup:`2` over its bins, taken from the 16-bit stored spectrum (at most 36 bits). The log power is an 8-bit
value L: 0 when the power P is 0, else 4e + f, where e = floor(log2 P) and f is the two bits below the leading one (zero
filled when e < 2). A quarter step is about 0.75 dB.

For segment k of a channel's sweep, the detector reads the four stored log powers of each sub-band from that channel's
history. When the pulse count of (channel, k) is 4, a sub-band whose L exceeds the median plus the descriptor's threshold is
blanked. The median of four is (second smallest + third smallest) >> 1. The new L then enters the history as pulse 0, the
older ones move down and the oldest is dropped, and the count rises by one, up to 4.

When a sweep ends normally, the counts of its channel from segment N up are cleared, so a longer sweep later never compares
with stale history. When a sweep is cut short after m segments started, the counts from segment m up are cleared, and all
of them when m is 0. A sweep that ends at its marker (hop, overlap, open limit or restart rules) changes no count. Pulses
that start no sweep, sweeps that end at their marker and a channel going down with no sweep open change no count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns
     - everything after the lane FIFOs
   * - ``rx_clk0``
     - ``rx_clk0``
     - 2.0 ns, both edges
     - lane 0 capture to FIFO write
   * - ``rx_clk1``
     - ``rx_clk1``
     - 2.0 ns, both edges
     - lane 1 capture to FIFO write
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every flop in shift mode

The three functional clocks are asynchronous to each other. Every crossing is a two-flop synchronizer, a Gray pointer or
data held stable behind one.

Resets
~~~~~~

Each reset port is asynchronous and active low. Its synchronizer asserts at once and releases two edges after the port
rises. No ASAP7 scan flop has an asynchronous reset, so the other flops reset synchronously from the synchronizer output.

- ``rst_core_n`` resets the core and, through one synchronizer in each lane domain, the write side of both FIFOs.
  ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the synchronizer output, so they fall at the assertion.
- ``rst_rxN_n`` resets lane N and, through a synchronizer in ``clk_core``, the read side of its FIFO. The channel logic
  reads that synchronizer's output as data, so it takes it through two more ``clk_core`` flops and every flop of the
  channel sees the lane reset on the same edge. The channel goes down.

The minimum length of a reset is set by the slowest clock that it must clear. The synchronizer of that domain releases two
edges after the port, and the synchronous flops behind it need one edge with the reset active. The FIFO pointers of a lane
are reset on both sides, so an empty FIFO is seen from either side as soon as both sides have seen their reset. For a lane
clock of 2 ns this is three edges, 6 ns. We specify 16 ns for every reset, which leaves margin for the synchronizers'
metastability resolution and a lane clock that runs slow, and requires every clock that the reset drives to run.

Modes
~~~~~

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_enable`` are 1, a clock mux in front of each domain
selects ``scan_clk`` and the reset synchronizers are held inactive. Clock gates are ASAP7 ICG cells whose test enable is
``scan_enable``. Scan uses 16 core chains and one chain per lane; a lane chain holds its falling-edge flops ahead of its
rising-edge ones, and no chain crosses a domain or ends on a synchronizer's first stage.

Floorplan
---------

The core is sized at a starting utilization of 52%, counted as standard cells and macros over the core area, on the
floorplan database after the scan flops are swapped in and before any repair. This is the count that the flow and the
sign-off command both use. The die is a rectangle at 2:1 with its long sides west and east. With the plan's estimate of
8,000 um\ :sup:`2` of cells and 29,690 um\ :sup:`2` of macros the core would be about 190 x 380 um. The netlist measures
10,136 um\ :sup:`2` of cells after the scan swap, so the core is 195.7 x 391.5 um (run record "First placement of the full
design"). With the macros flush to the core's edges the two horizontal channels are then 69.8 um, and the vertical channels
17.6 um in the south row and 26.3 um in the middle and north rows.

- Macros stand in three rows of 84 um (south, middle, north) with two horizontal channels of about 50 um. Within a row they
  stand in facing pairs with their pins toward a vertical channel of 16 to 24 um. Their LEFs block M1 to M4 only, so M5 to
  M7 route over them.
- South row, flipped so that read data faces the south channel: SB0 to SB3 at the west, DL0 over DL1 and a half-width column
  of DL2 to DL4 in the middle, OUT0 and OUT1 at the east.
- The south channel carries the lane receivers at its west mouth beside the lane pins, the FFT from west to east, and the
  result logic at the east end beside the result pins.
- Middle and north rows: HIST0 and HIST1 at the west, REP0 to REP7 in the centre (four per row), SPEC0 and SPEC1 at the east.
  The middle row is flipped so that every REP's pins face the north channel, where the 8:1 replica select sits within about
  100 um of every REP read pin. The detector and the multiply share that channel.
- Descriptor pins are on the north edge above the north row's central channel. ``clk_core``, the resets and the scan pins
  are on the south edge.

Power uses M1 and M2 rails, M5 and M6 straps that also strap the macros' M4 pins, and an M8/M9 mesh. M6 and M8 both run
east to west, so M7 straps of 0.544 um at a 10.8 um pitch join them. Signals use M1 to M7
only. The IR check feeds each rail over the footprints of 16 um bumps on a 50 um array per rail, which the integration notes
give as the chip's bump plan.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a later change of function or timing can be made in the metal layers alone. They
stand in groups of 16 cells, which the spare cell stage (``flow/spare_cells.tcl``) places and fixes (FIRM) after the
power grid and before global placement, so that placement and legalisation work around them.

- The stage lays a grid of 36 um tiles over the core and puts one group in each tile that has standard-cell rows, on
  the free two-row span nearest the tile's centre. A span is free where tapcell left rows and no tap stands, so no group
  lies over a macro, in a halo or on a tap.
- Where a point of the rows is still more than 30 um from every group, the stage adds a group at the free place nearest
  to it.
- The distance from a cell to a group is measured in a straight line from the cell's centre to the farthest corner of
  the group's outline, so that every cell of the group lies within it. Every placed standard cell must have a whole
  group within 30 um by that measure, and the floorplan check measures it on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Groups
     - 57 (56 from the grid, 1 added under DL1)
   * - Cells
     - 912, each group about 4.4 x 0.54 um
   * - Groups by area
     - 15 and 16 in the south and north horizontal channels, 9, 9 and 8 in the vertical channels of the south,
       middle and north macro rows
   * - Worst distance over the rows, before placement
     - 27.73 um (row centre lines sampled every 1.08 um)
   * - Worst distance over the placed cells
     - 27.55 um (run ``rec_2_1``)

Each group stands on two rows. All cells are LVT, with none of the fractional drives that placement keeps out.

- Lower row: two scan flops (SDFHx1), one clock gate (ICGx1), one tie-low and one tie-high.
- Upper row: INVx1, INVx3, BUFx2, BUFx4f, NAND2x1, NOR2x1, AOI21x1, AOI22x1, OAI22x1, XOR2x2 and AO22x1.

Every input is on a tie cell of its own group and every output is open. The NAND and AOI inputs are on the tie-high, and
every other input is on the tie-low, including the clock, data, SE and SI pins of the flops and the clock, enable and
test enable pins of the gate. The tie nets are dont_touch, so that repair does not give each spare input a tie of its
own. The spare instances are named ``spare_gN_*`` and their tie nets ``spare_gN_logic_high`` and ``spare_gN_logic_low``.
The scan stitch, the setup check in CI, the clock tree stage and the floorplan check find them by that name.

The spare flops and the spare gate have their clock pins on the group's tie-low, not on a ``clk_core`` leaf. On a leaf
each group would add two flop clock pins and one gate clock pin to the tree. From the TT Liberty tables that is about
4.5 fJ a cycle (0.49 fF and about 1.1 fJ of internal energy for each flop, 2.27 fF and 0.6 fJ for the gate), or about
0.26 mW at 1 GHz for 57 groups before the leaf wires. That is about an eighth of the 2.02 mW that release 2.0 must save.
The 171 extra sinks would also stand where the grid puts them rather than where the leaf clustering would, which adds
load and wire to up to 57 leaf drivers and skew that the tree must balance. On a tie they cost no clock power and no
skew. The spare flops stay out of the scan chains.

A metal-only change cuts the tie from each input that it needs, routes the input to its new driver and routes the
output to its loads. A spare flop that is brought into use has its ``CLK`` cut from the tie and routed to the nearest
``clk_core`` leaf net, or to the output of a leaf clock gate when the new register needs that gate's enable. Its skew
and hold are then judged again on the extracted layout, since it adds a pin to a leaf that was balanced without it.

Clocking
~~~~~~~~

``clk_core`` enters at the south edge, where its clock mux and a root inverter (INVx8) stand. One repeater carries it up
the middle of the core to the centre, where an H-tree starts. The first node splits the core into a south and a north half,
the next level splits each half into four quarters, and the last into four regions of about 49 x 49 um, so 32 regions in
all. The nodes are SLVT BUFx24, except the second level, which is a CKINVDCx16. The upper nodes stand at the centre of
their part and the last level at the mean of its region buffers, each moved clear of the macros where that point falls
on one. The clock is
therefore inverted from the root to the second level and upright again below it. A non-inverting buffer passes the
rising edge faster than the falling one, and in release 1.1 the stack of BUFx24 from the pin put the falling edge 29 ps
behind the rising edge at SS (368.5 against 339.4 ps). With the two inversions the stages between them carry the
inverted clock and their lag cancels, and the INVx8 root is a stage fewer than the BUFx24 it replaced. Clock nets that meet no register (the trunk, the H-tree and the region
nets) route on M6 and M7, whose resistance per um is about 60% of M4's and M5's. The trunk and node nets keep double
spacing, because the first node's net to the south half runs back down beside the trunk.

Each region has one or more region buffers, each driving at most 12 leaf drivers and standing halfway between the region's
centre and its own leaf drivers, so that no two stack in one place. The flops and SRAM clock pins are clustered by place
into groups of at most 14 fF of pin load within 40 um (an SRAM clock pin, at 25 fF, stands alone on one of the larger
gates or buffers). An ungated group gets a buffer. A clock gate's flops are clustered alike, and the gate is copied once for every
cluster past the first, with the same enables. A gate behind another gate (the FFT's nested gates) moves up beside its
parent and takes the AND of both enables. Each latch opens while its own clock is low and both share ``scan_enable``, so
the single gate passes the same clock pulses. Every flop and SRAM clock pin therefore sees the same stages from the pin:
the mux, the root inverter, the repeater, three H-tree nodes, a region buffer and a leaf driver (a buffer or a gate).

The region buffers and leaf drivers are then sized toward the median arrival at the slow corner, each judged by the
later of its two edges, once on placement estimates when the tree is built and again on the extracted wires after
routing. The estimates give clock wires M7's resistance and capacitance, since the tree routes on M6 and M7. A driver
that stays early at its smallest size gets a pad buffer (BUFx2), a padded driver that comes out late loses its pad before
it is sized up, and none is sized down below a clock slew of about 60 ps at SS, so that the 60 ps limit at TT holds. The core scan chains are reordered
after the tree so that the next flop shares the leaf net whenever one of the next 12 flops of the placed order does,
which removes most shift hops between leaves.

Each lane clock passes its clock mux beside the lane pins. The mux drives one buffer for the lane's six capture flops and
the lane's region buffers, which drive leaf drivers as in the core. The two lanes are built alike, so that both see the
same pin-to-clock delay.

Budgets
-------

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates unless stated.

Lane window
~~~~~~~~~~~

The data at the pin is stable 175 ps either side of each edge. Setup uncertainty is 30 ps and a capture flop's setup time is
25 to 36 ps, which leaves about 110 ps for OCV and for the difference between pin-to-D and pin-to-CK. The specification
bounds that difference at +/-60 ps on every capture flop, at both edges and both corners. The capture flops therefore stand
beside the pins with only buffers on D, and each lane's clock mux and first clock buffers stand with them, so that the data
buffers can match the clock's delay. Hold has the same 175 ps less 10 ps of uncertainty and the hold time.

Replica read
~~~~~~~~~~~~

The replica read takes one cycle: macro clock-to-output (218 ps, 240 ps with the 10% derate for a typical-only view), an 8:1
AND-OR select over about 100 um of wire (about 120 ps with its buffers), then setup (about 30 ps) and uncertainty (30 ps).
That is about 420 to 520 ps, so the path closes with margin if the select stays in the north channel. Only the selected REP
is enabled, so the seven others draw no read power.

Ports
~~~~~

The descriptor inputs leave 1,000 - 450 - 30 = 520 ps inside the block, and the result outputs 1,000 - 550 - 30 = 420 ps from
the clock pin of the output register. Both interfaces are registered right at their pins, and port delays count from the mean
clock arrival at those registers.

clk_core insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification bounds skew at 80 ps and insertion delay at 350 ps from the ``clk_core`` pin, over flops and SRAM clock
pins, at every corner. The farthest sinks are about 460 um from the pin, and at SS every SLVT buffer stage costs 25 to
50 ps with its wire. The path from the pin has eight stages: the clock mux (about 30 ps), the root inverter (15), the
trunk repeater and the first H-tree node (about 50 each over their 100 um), two more H-tree levels (45 to 60 each), the
region buffer (35 to 60) and the leaf driver (30 to 50). That is about 330 ps at SS with routed wires, so the tree keeps
only 20 ps in hand and skew must come from sizing, not from padding the early branches. Clock nets above the leaves
route on M6 and M7 (about 12 ohm/um) to keep the wire share down.

Both edges are held to the 350 ps bound, because the clock gates' latches open on the falling edge. The two edges can
only both meet it if their mean leaves room for the distortion between them, so the own check bounds the mean at 345 ps
at SS and the distortion at any sink at 10 ps.

IR drop
~~~~~~~

The specification estimates SRAM power per active macro: 16 x 256x128 at 2.5 mW, 2 x 256x256 at 4 mW and 5 others at 1.5 mW,
55.5 mW in all, counted once (the flow and the power check read a run-time copy of each SRAM Liberty with its power tables
at zero). Logic adds about 15 to 25 mW (estimate), so about 75 mW or 110 mA at 0.7 V, about 1.1 W/mm\ :sup:`2`. The limit of
2% is 14 mV per rail. With bumps on a 50 um array per rail, each feeding the M9 straps over its 16 um footprint, the mesh
keeps the worst rail below that.
