Kermesite-PC interface
======================

This note gives everything that is seen at the ports of ``kermesite_pc``: the port list, the lane format, the control
packets, the result beats, and the outcome wherever two requests meet on one resource. The plan (Kermesite-PC plan) gives
the internal organisation, the fixed-point arithmetic and the reset lengths. The note describes release 1.1, which
differs from release 1.0 only in the monitor bit of the threshold setting.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``rx_clk0``
     - in
     - 1
     - west
     - Forwarded clock of lane 0, 500 MHz, both edges carry data
   * - ``rx_data0``
     - in
     - 2
     - west
     - Lane 0 data, bit 0 carries I and bit 1 carries Q
   * - ``rx_frame0``
     - in
     - 1
     - west
     - Lane 0 frame bit
   * - ``rx_clk1``, ``rx_data1``, ``rx_frame1``
     - in
     - 1, 2, 1
     - west
     - Lane 1, as lane 0
   * - ``s_axis_tdata``
     - in
     - 32
     - north
     - Control stream data (clk_core)
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - north
     - Control stream valid and end of packet
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - Control stream ready, low during core reset
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - Result sample, I in bits 31:16 and Q in bits 15:0 (clk_core)
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - east
     - Result valid, low during core reset, and end of segment
   * - ``m_axis_tuser``
     - out
     - 4
     - east
     - {error, end of sweep, blank, channel}
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - Result ready
   * - ``clk_core``
     - in
     - 1
     - south
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - south
     - Core reset, asynchronous, active low
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - in
     - 1
     - south
     - Lane resets, asynchronous, active low
   * - ``scan_clk``
     - in
     - 1
     - south
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 selects ``scan_clk`` in every domain and holds the reset synchronizers inactive
   * - ``scan_enable``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - south
     - Chains 0 to 15 in clk_core, chain 16 in lane 0, chain 17 in lane 1

The west pins stand in the front end's order, from south to north: ``rx_clk0``, ``rx_data0[0]``, ``rx_data0[1]``,
``rx_frame0``, ``rx_clk1``, ``rx_data1[0]``, ``rx_data1[1]``, ``rx_frame1``.

Lanes
-----

Each lane is double data rate with a unit interval of 1 ns. A sample takes 16 unit intervals, so 8 cycles of its forwarded
clock, and the front end starts every sample on a rising edge. The data is centre-aligned: at the pins it is stable from
175 ps before to 175 ps after each clock edge.

- ``rx_dataN[0]`` carries I and ``rx_dataN[1]`` carries Q, two's complement, most significant bit first. Unit interval 0
  (rising edge) holds bit 15 and unit interval 15 (falling edge) holds bit 0.
- The frame bit is 1 for unit intervals 0 to 7 and 0 for 8 to 15. In the first sample of each pulse repetition interval
  it is 1 for unit intervals 0 to 11 and 0 for 12 to 15. That sample carries the pulse marker.
- A frame is good when its 16 frame bits follow one of these two patterns, starting on a rising edge.

Lock
~~~~

The receiver searches for a 0 to 1 transition of the frame bit at a rising edge and takes it as the start of a sample.
After four good frames in a row the lane is locked, and the fourth good sample is the first one passed to the core. Every
later good sample is passed. One bad frame unlocks the lane: its sample and the samples up to the next four good frames
are lost, and the lane reports the loss to the core in order with its samples.

A lane whose front end stops framing (frame bit held at 0) loses lock at the first missing frame. The receiver searches
for the next frame from the rising edge after a bad frame.

A channel is **up** in the core while its lane passes samples. It goes **down** on a reported lock loss, on a lane reset,
and when no sample has arrived for 64 clk_core cycles (four sample periods at the nominal rate), which covers a stopped
``rx_clkN``. The first passed sample after that brings it up again.

Control stream
--------------

Packets arrive on ``s_axis`` and end with TLAST. The header word's bits 31:28 give the type. A packet with an unknown type,
a reserved bit set, a bad field or a wrong length is dropped up to and including its TLAST beat, and has no other effect.

Pulse descriptor, type 1, one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - type
     - 1
   * - 27
     - restart
     - 1 arms the channel after core reset, lane reset or lock loss (see Channel states)
   * - 26
     - channel
     - 0 or 1
   * - 25:22
     - hop
     - replica to use, 0 to 15
   * - 21:16
     - segments
     - segment count N, 1 to 32; 0 or more than 32 is a bad field
   * - 15:0
     - delay
     - start of the sweep in samples after the channel's next pulse marker, 0 to 65,535

The word must carry TLAST. A sweep of N segments covers 512(N + 1) samples, from sample S = M + delay, where M is the
position of the marker sample. Segment k (0 to N - 1) covers samples S + 512k to S + 512k + 1023.

Each channel queues up to four descriptors. A descriptor for a channel whose queue is full waits, and the stream stops
behind it: ``s_axis_tready`` falls within three beats, and nothing behind the waiting descriptor is parsed until it is
queued. The stream also stops while 28 descriptors are counted. A descriptor counts from its handshake until the result
logic starts its last segment or its terminator. The limit is reached only while results wait, in a long result stall or
behind a burst of descriptors that end with terminators at once. Every descriptor that the port takes goes to its
channel's queue at once, unless the stream has stopped for a full queue. No accepted beat is ever lost.

Threshold setting, type 2, one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - type
     - 2
   * - 27:10
     - reserved
     - Zero. A word with any of them set is dropped whole.
   * - 9
     - monitor
     - From release 1.1 (reserved in release 1.0): 1 flags the segments that would be blanked and zeroes no bin
   * - 8
     - channel
     - 0 or 1
   * - 7:0
     - threshold
     - Quarter steps of log2 power (about 0.75 dB)

The word must carry TLAST. Core reset sets both thresholds to 255, which blanks nothing, and clears both monitor bits. A
descriptor takes the threshold and monitor bit of its channel when it is accepted, so a setting applies to every
descriptor after it in the stream and never to a sweep already queued or running.

With monitor at 0 every sub-band above its threshold is zeroed. With monitor at 1 the detector compares and updates its
history exactly as with monitor at 0, but no bin is zeroed: the result data is the unblanked compressed output, and
``m_axis_tuser[1]`` marks every beat of a segment in which at least one sub-band was above its threshold, so the flag
means that the segment would have been blanked. At threshold 255 the monitor bit has no effect.

Replica load, type 3, 1,025 words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header's bits 27:4 are reserved (zero) and bits 3:0 give the hop h. The next 1,024 words hold the bins 0 to 1,023 of
the replica in natural order, each as {I, Q} with I in bits 31:16. The stored bins are conj(FFT(r)) of a replica r of at
most 513 samples, zero-padded to 1,024, scaled by the host (the product's scaling is in the plan, Fixed-point plan).

- A hop at or above ``REPLICA_COUNT`` drops the packet, and so does a header that carries TLAST. Neither touches a valid
  bit.
- After the header, ``s_axis_tready`` stays low until no open sweep, queued descriptor or segment in the pipeline uses
  hop h. Every sweep therefore uses the replica that was resident when its descriptor was accepted.
- Each hop has a valid bit. Core reset clears every valid bit. The first bin written clears the hop's bit, and it is set
  again only when exactly 1,024 bins arrived with TLAST on the last. A load that ends early, runs long or is cut by core
  reset leaves the hop invalid, although a load that runs long has already written all 1,024 bins.
- A descriptor records whether its hop is valid when it is accepted. A sweep whose hop is invalid or at or above
  ``REPLICA_COUNT`` ends at its marker with an error terminator (below).

Sweeps
------

Normal operation
~~~~~~~~~~~~~~~~

Each pulse marker of an up channel takes the next queued descriptor of that channel, if any. A marker that finds the queue
empty starts nothing. The sweep then yields N segments of 512 result beats each, in order, and the last beat of segment
N - 1 carries end of sweep. Output sample m (0 to 511) of segment k is range lag 512k + m from the sweep start.

A marker may arrive while earlier sweeps of the same channel are still running. The new sweep is accepted when it starts no
more than 512 samples before the end of the previous sweep taken on that channel (S >= S_prev + 512 N_prev) and the previous
sweep has started (M >= S_prev). Otherwise it ends at once with an error terminator and the previous sweep is unaffected.
The previous sweep is the last one accepted on that channel since it last went down. A sweep that ends at its marker
(invalid hop, overlap rule or open limit) never becomes the previous sweep. A channel holds at most four open
sweeps (taken, with segments not yet started); a marker that finds four open, which only a long result stall can cause, ends
its sweep at once with a terminator.

Terminators
~~~~~~~~~~~

Every descriptor yields exactly one beat with end of sweep. A sweep that cannot finish ends with a terminator beat: TDATA
zero, TLAST 1, TUSER {1, 1, 0, channel}. A sweep cut short lets every segment whose forward pass has started leave first,
then its terminator follows. Segments not yet started are dropped. The causes:

- the channel goes down (lock loss, lane reset or a stopped lane stream) while the sweep is open;
- the segment buffer overflows (a sample would overwrite one that an open sweep still needs), which ends the sweep that
  needs it;
- the hop is invalid or at or above ``REPLICA_COUNT``, or the overlap rule above is broken, which ends the sweep at its
  marker with no segment.

Channel states
~~~~~~~~~~~~~~

After core reset, and whenever the channel goes down, the channel **waits for restart**. While it waits, every queued and
every newly accepted descriptor of that channel ends with an error terminator, in stream order. A descriptor with the
restart bit set, accepted while the channel is up, ends the wait and is queued as usual. A channel that goes down also ends
its open sweeps (above) before the queued descriptors' terminators. The controller therefore sends its first descriptor
after a loss with the restart bit set, for the next pulse that it can name.

Result stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``m_axis_tdata``
     - {I, Q}, 16 bits each, two's complement
   * - ``m_axis_tlast``
     - 1 on beat 511 of each segment and on every terminator
   * - ``m_axis_tuser[3]``
     - error, on terminators only
   * - ``m_axis_tuser[2]``
     - end of sweep, on the last beat of a sweep's last segment and on terminators
   * - ``m_axis_tuser[1]``
     - blank, on every beat of a segment in which at least one sub-band was above its threshold (zeroed, or only
       flagged with monitor set)
   * - ``m_axis_tuser[0]``
     - channel

A segment's 512 beats are contiguous. Segments and terminators of one channel leave in the order of that channel's
descriptors. The order between the two channels is free: segments interleave in the order that their inverse passes end.

Backpressure
~~~~~~~~~~~~

``m_axis_tready`` may be held low for any time. The pipeline cannot stall, so an inverse pass starts only when an output
buffer is free, and otherwise is deferred by whole two-slot frames. Its spectrum buffer stays held, forward passes that need
a spectrum buffer wait, and once the segment buffer would overflow the affected sweep ends as above. No result is ever
overwritten or lost without a terminator.

Resets
------

Every reset is asserted asynchronously and released synchronously to its domain. The minimum lengths are derived in the
plan (Clocks, resets and modes). Clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect
   * - ``rst_core_n``
     - 16 ns
     - Clears the core and the write side of both lane FIFOs. ``s_axis_tready`` and ``m_axis_tvalid`` go low at the
       asynchronous assertion. Queues, sweeps, thresholds, monitor bits and replica valid bits are cleared, and both
       channels wait for restart. No terminator is sent. Replica and history memory contents are kept but not trusted:
       every hop is invalid and every pulse count is zero.
   * - ``rst_rx0_n``
     - 16 ns
     - Clears lane 0's receiver and the read side of its FIFO. Channel 0 goes down (see Channel states). Channel 1 and the
       control and result streams carry on.
   * - ``rst_rx1_n``
     - 16 ns
     - As ``rst_rx0_n``, for lane 1 and channel 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Replica load of hop h while a sweep uses h
     - The load waits after its header until the last user's inverse pass ends (above)
   * - Replica load of hop h while the only users wait on a dead lane
     - The channel goes down within 64 cycles, its descriptors end with terminators, and the load proceeds
   * - Descriptor accepted while its channel is down or waits for restart
     - Error terminator, in the channel's order; the restart bit is needed (Channel states)
   * - Lane reset or lock loss during a sweep
     - Started segments leave, then a terminator; queued descriptors end with terminators
   * - Core reset in mid-packet
     - The packet is lost; the control partner is reset with ``rst_core_n`` (Kermesite-PC integration notes)
   * - Core reset in mid-segment
     - ``m_axis_tvalid`` drops at once; the result partner is reset too
   * - Descriptor handshake within 30 ns after the first unit interval of a marker sample of its channel
     - That marker or the next takes it
   * - Two markers, one per channel, in the same cycle
     - Independent; each channel has its own queue
   * - Both channels have a segment ready for the same forward slot
     - The channel that did not have the previous forward slot goes first
   * - Threshold packet during a sweep
     - Its threshold and monitor bit apply only to descriptors accepted after it; a queued or running sweep keeps the
       values that it was accepted with
   * - Monitor set on one channel while the other blanks
     - Independent; each channel has its own threshold and monitor bit
   * - Sample written while the forward pass of the same channel reads the segment buffer
     - Both proceed; the order inside the buffer is free
