import argparse
import bisect
import collections
import heapq
import math
import pathlib
import sys

import numpy as np

from fixed_fft import FFT_SIZE, fft_fixed, rev_bits, saturate

REPLICA_COUNT = 8
SEGMENT_STEP = 512
SEGMENT_LENGTH = 1024
MAX_SEGMENTS = 32
QUEUE_DEPTH = 4
OPEN_SWEEPS = 4
DESCRIPTOR_LIMIT = 28
SUBBANDS = 64
SUBBAND_BINS = 16
RESET_THRESHOLD = 255
NOMINAL_LANE_PERIOD_PS = 2000
SAMPLE_UNIT_INTERVALS = 16
STREAM_TIMEOUT = 64
TYPE_DESCRIPTOR = 1
TYPE_THRESHOLD = 2
TYPE_REPLICA = 3

# A level above this never exceeds median + threshold: the largest sub-band power is 16 x 2 x 32768^2 = 2^35
HIGHEST_LEVEL = 140

# TIMING BOUNDS (ns)
# These bound the outcomes that depend on clock phases. They are deliberately wide: the generator keeps every
# decision that matters clear of them, and a sweep whose cut point falls inside them is written as may-cut.
LANE_DELAY_MAX = 60             # end of a sample slot to the sample in the core
FORWARD_WAIT_MAX = 2112         # segment ready to forward start, result port keeping up
FORWARD_PASS = 1032             # forward start to the last sample read
FIRST_BEAT_MIN = 4096           # forward start to the first result beat
LAST_BEAT_MAX = 7200            # forward start to the last result beat, result port keeping up
INVERSE_END_MAX = 4300          # forward start to the end of the inverse pass
STALL_REACH_BEFORE = 10000      # a stall can delay segments that became ready this long before it
STALL_RECOVERY = 9000           # and delays them by its length plus this
TERMINATOR_SLACK = 600
STALL_HANDOFFS = 3              # events that can reach the result logic after m_axis_tready falls
UNMODELLED_LEAD = 1100          # a result event not yet modelled enters the event queue at most this long before now
RELEASE_ATTEMPTS = 200
STATE_MARGIN_SAMPLES = 32
MARKER_MARGIN_SAMPLES = 64

# Point estimates, used only to order events whose outcome the bounds show to be certain
LANE_DELAY_POINT = 30
FORWARD_WAIT_POINT = 1056
INVERSE_END_POINT = 4200


class GuaranteeError(Exception):
    """The stimulus lets a phase-dependent decision go either way."""


class Bounds:
    def __init__(self, point, low=None, high=None):
        self.point = point
        self.low = point if low is None else low
        self.high = point if high is None else high

    def shift(self, low, high, point):
        return Bounds(self.point + point, self.low + low, self.high + high)

    def __repr__(self):
        return f"{self.point:.0f} [{self.low:.0f}, {self.high:.0f}]"


def later(*bounds):
    return Bounds(max(b.point for b in bounds), max(b.low for b in bounds), max(b.high for b in bounds))


# SEGMENT ARITHMETIC
def saturate16(values):
    return saturate(np.asarray(values, dtype=np.int64), 16)


def spectrum_store(out_re, out_im):
    """Forward FFT output (position order) to the 16-bit stored spectrum in natural bin order."""
    stored_re = saturate16((np.asarray(out_re) + 16) >> 5)
    stored_im = saturate16((np.asarray(out_im) + 16) >> 5)
    bins = np.array([rev_bits(t, 10) for t in range(FFT_SIZE)])
    spectrum_re = np.empty(FFT_SIZE, dtype=np.int64)
    spectrum_im = np.empty(FFT_SIZE, dtype=np.int64)
    spectrum_re[bins] = stored_re
    spectrum_im[bins] = stored_im
    return spectrum_re, spectrum_im


def subband_powers(spectrum_re, spectrum_im):
    power = np.asarray(spectrum_re, dtype=np.int64) ** 2 + np.asarray(spectrum_im, dtype=np.int64) ** 2
    return [int(value) for value in power.reshape(SUBBANDS, SUBBAND_BINS).sum(axis=1)]


def log_power(power):
    if power < 0 or power >= 1 << 36:
        raise ValueError("sub-band power out of range")
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    fraction = ((power << 2) >> exponent) & 3
    return 4 * exponent + fraction


def median_of_four(values):
    ordered = sorted(values)
    return (ordered[1] + ordered[2]) >> 1


class ChannelHistory:
    """Pulse counts and the four newest log powers of every segment index and sub-band of one channel."""

    def __init__(self):
        self.counts = [0] * MAX_SEGMENTS
        self.levels = [[] for _ in range(MAX_SEGMENTS)]

    def detect(self, segment, levels, threshold):
        mask = [False] * SUBBANDS
        if self.counts[segment] == 4:
            for band in range(SUBBANDS):
                median = median_of_four([pulse[band] for pulse in self.levels[segment]])
                mask[band] = levels[band] > median + threshold
        self.levels[segment] = [list(levels)] + self.levels[segment][:3]
        self.counts[segment] = min(self.counts[segment] + 1, 4)
        return mask

    def clear_from(self, segment):
        for index in range(segment, MAX_SEGMENTS):
            self.counts[index] = 0


def replica_product(spectrum_re, spectrum_im, replica_re, replica_im, mask):
    """Spectrum with the masked sub-bands zeroed, times replica, conjugated: the inverse pass's FFT input."""
    keep = np.repeat(np.logical_not(np.asarray(mask, dtype=bool)), SUBBAND_BINS)
    s_re = np.where(keep, spectrum_re, 0)
    s_im = np.where(keep, spectrum_im, 0)
    r_re = np.asarray(replica_re, dtype=np.int64)
    r_im = np.asarray(replica_im, dtype=np.int64)
    product_re = saturate16((s_re * r_re - s_im * r_im + (1 << 14)) >> 15)
    product_im = saturate16((s_re * r_im + s_im * r_re + (1 << 14)) >> 15)
    return product_re, saturate16(-product_im)


def result_words(inverse_re, inverse_im):
    """Inverse FFT output (position order) to the 512 result words {I, Q} in natural sample order."""
    result_i = saturate16((np.asarray(inverse_re) + 16) >> 5)
    result_q = saturate16((-np.asarray(inverse_im) + 16) >> 5)
    words = []
    for sample in range(SEGMENT_STEP):
        position = rev_bits(sample, 10)
        words.append(((int(result_i[position]) & 0xFFFF) << 16) | (int(result_q[position]) & 0xFFFF))
    return words


def compress_segment(samples_i, samples_q, replica_re, replica_im, history, segment, threshold, monitor=False):
    """One segment through the whole datapath: returns the 512 result words and the blank flag.

    With monitor set the detector and its history work as usual, but no bin is zeroed, so the flag means that the
    segment would have been blanked.
    """
    forward_re, forward_im = fft_fixed(samples_i, samples_q)
    spectrum_re, spectrum_im = spectrum_store(forward_re, forward_im)
    levels = [log_power(power) for power in subband_powers(spectrum_re, spectrum_im)]
    mask = history.detect(segment, levels, threshold)
    zeroed = [False] * SUBBANDS if monitor else mask
    input_re, input_im = replica_product(spectrum_re, spectrum_im, replica_re, replica_im, zeroed)
    inverse_re, inverse_im = fft_fixed(input_re, input_im)
    return result_words(inverse_re, inverse_im), any(mask)


# CONTROL PACKETS
def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class PacketParser:
    """Header decoding and packet framing of the control stream, one word at a time.

    feed() returns a list of actions: ("descriptor", fields), ("threshold", channel, value, monitor),
    ("load_header", hop), ("load_bin", hop, index, word), ("load_end", hop, complete), ("drop", reason).
    """

    def __init__(self, replica_count=REPLICA_COUNT):
        self.replica_count = replica_count
        self.reset()

    def reset(self):
        self.state = "header"
        self.load_hop = None
        self.load_bins = 0

    def feed(self, word, last):
        if self.state == "drop":
            if last:
                self.state = "header"
            return []
        if self.state == "load":
            return self.feed_bin(word, last)
        return self.feed_header(word, last)

    def feed_bin(self, word, last):
        actions = []
        if self.load_bins < FFT_SIZE:
            actions.append(("load_bin", self.load_hop, self.load_bins, word))
        self.load_bins += 1
        if last:
            actions.append(("load_end", self.load_hop, self.load_bins == FFT_SIZE))
            self.reset()
        return actions

    def drop(self, reason, last):
        if not last:
            self.state = "drop"
        return [("drop", reason)]

    def feed_header(self, word, last):
        packet_type = word >> 28
        if packet_type == TYPE_DESCRIPTOR:
            if not last:
                return self.drop("descriptor without TLAST", last)
            segments = (word >> 16) & 0x3F
            if segments == 0 or segments > MAX_SEGMENTS:
                return self.drop("segment count", last)
            fields = {
                "restart": (word >> 27) & 1,
                "channel": (word >> 26) & 1,
                "hop": (word >> 22) & 0xF,
                "segments": segments,
                "delay": word & 0xFFFF,
            }
            return [("descriptor", fields)]
        if packet_type == TYPE_THRESHOLD:
            if (word >> 10) & 0x3FFFF:
                return self.drop("threshold reserved bits", last)
            if not last:
                return self.drop("threshold without TLAST", last)
            return [("threshold", (word >> 8) & 1, word & 0xFF, (word >> 9) & 1)]
        if packet_type == TYPE_REPLICA:
            hop = word & 0xF
            if (word >> 4) & 0xFFFFFF:
                return self.drop("replica reserved bits", last)
            if hop >= self.replica_count:
                return self.drop("replica hop out of range", last)
            if last:
                return self.drop("replica header with TLAST", last)
            self.state = "load"
            self.load_hop = hop
            self.load_bins = 0
            return [("load_header", hop)]
        return self.drop("unknown type", last)


# CASE FILES
def read_lane(path):
    items = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "s":
            if len(fields) != 4 or fields[3] not in ("n", "m", "b"):
                raise ValueError(f"{path}: bad sample line {line!r}")
            items.append(("sample", signed16(int(fields[1], 16)), signed16(int(fields[2], 16)), fields[3]))
        elif fields[0] in ("reset", "stop") and len(fields) == 2:
            items.append((fields[0], int(fields[1])))
        elif fields == ["end"]:
            items.append(("end",))
            break
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    return items


def read_control(path):
    actions = []
    lane_period_ps = NOMINAL_LANE_PERIOD_PS
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "lane_period" and len(fields) == 2:
            lane_period_ps = int(fields[1])
        elif fields[0] == "at" and len(fields) >= 5:
            lane, count, kind = int(fields[1]), int(fields[2]), fields[3]
            if kind == "word" and len(fields) == 6:
                actions.append(("word", lane, count, int(fields[4], 16), int(fields[5])))
            elif kind in ("core_reset", "stall") and len(fields) == 5:
                actions.append((kind, lane, count, int(fields[4])))
            else:
                raise ValueError(f"{path}: bad line {line!r}")
        elif fields == ["end"]:
            break
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    return lane_period_ps, actions


# LANE RECEIVER
def receive_lane(items):
    """Front-end script to what the lane passes to the core.

    Returns the events in tick order (a tick is one sample period from the start of the run) and, for each count of
    sample lines sent, the tick at which that count is reached.
    """
    events = []
    sent_ticks = [0]
    tick = 0
    locked = False
    good_frames = 0
    reset_lines = 0
    for item in items:
        kind = item[0]
        if kind == "reset":
            events.append(("lane_reset", tick))
            reset_lines = item[1]
            locked = False
            good_frames = 0
        elif kind == "stop":
            events.append(("stop", tick, item[1]))
            tick += item[1]
        elif kind == "end":
            events.append(("end", tick))
            break
        else:
            _, value_i, value_q, frame = item
            if reset_lines:
                reset_lines -= 1
            elif frame == "b":
                if locked:
                    events.append(("lock_lost", tick))
                locked = False
                good_frames = 0
            elif locked:
                events.append(("sample", tick, value_i, value_q, frame == "m"))
            else:
                good_frames += 1
                if good_frames == 4:
                    locked = True
                    events.append(("sample", tick, value_i, value_q, frame == "m"))
            tick += 1
            sent_ticks.append(tick)
    return events, sent_ticks


# SWEEPS
class Descriptor:
    def __init__(self, number, channel, fields, threshold, monitor, hop_ok, replica, accepted):
        self.number = number
        self.channel = channel
        self.restart = fields["restart"]
        self.hop = fields["hop"]
        self.segments = fields["segments"]
        self.delay = fields["delay"]
        self.threshold = threshold
        self.monitor = monitor
        self.hop_ok = hop_ok
        self.replica = replica
        self.accepted = accepted
        self.start = None
        self.started = []            # per segment: (ready, forward start) bounds, None while waiting
        self.ready_times = []
        self.results = []            # ("segment", end, blank, words, ready, forward) or ("terminator", cause)
        self.final = None            # bounds of the final event's entry into the event queue
        self.may_cut = False
        self.cut_high = -math.inf        # latest terminator that may replace the segments of a may-cut sweep
        self.finished = False        # no more result events will arise
        self.busy_until = None       # end of the hop's use, once known
        self.inverse_pending = 0

    def next_segment_end(self):
        return self.start + SEGMENT_STEP * len(self.started) + SEGMENT_LENGTH - 1


class ChannelRecord:
    """What the checks need of a channel across core resets."""

    def __init__(self):
        self.state_changes = []      # bounds of every up and down
        self.markers = []            # (bounds, lane tick, took a descriptor) of every marker seen
        self.disruptions = []        # bounds of every lock loss, lane reset, timeout and core reset
        self.descriptors = []


class Channel:
    def __init__(self, number, record):
        self.number = number
        self.record = record
        self.up = False
        self.waiting = True
        self.position = 0
        self.samples = {}
        self.queue = collections.deque()
        self.open = []
        self.taken = []
        self.previous = None
        self.history = ChannelHistory()


# CORE
class KermesiteModel:
    def __init__(self, lane_items, lane_period_ps, actions, replica_count=REPLICA_COUNT):
        self.period = lane_period_ps * SAMPLE_UNIT_INTERVALS / 2000.0
        self.replica_count = replica_count
        self.actions = actions
        self.lane_events = []
        self.sent_ticks = []
        for items in lane_items:
            events, ticks = receive_lane(items)
            self.lane_events.append(events)
            self.sent_ticks.append(ticks)
        self.heap = []
        self.sequence = 0
        self.output = [[], []]       # per channel: Descriptor or ("reset", bounds, results certainly sent)
        self.stalls = [(self.anchor_time(a[1], a[2]).low, a[3]) for a in actions if a[0] == "stall"]
        if self.stalls and any(a[0] == "core_reset" for a in actions):
            raise GuaranteeError("a case with a stall has no core reset, so that result timing stays bounded")
        self.stall_spans = []        # (first, last) time at which m_axis_tready is certainly low
        self.stop_waits = 0          # words that the descriptor limit certainly holds over 1 us past their anchor
        self.now = 0.0
        self.descriptor_count = 0
        self.records = [ChannelRecord(), ChannelRecord()]
        self.replicas = [np.zeros((2, FFT_SIZE), dtype=np.int64) for _ in range(replica_count)]
        self.reset_until = -1.0
        self.core_reset_state()

    def core_reset_state(self):
        self.channels = [Channel(0, self.records[0]), Channel(1, self.records[1])]
        self.thresholds = [RESET_THRESHOLD, RESET_THRESHOLD]
        self.monitors = [0, 0]
        self.replica_valid = [False] * self.replica_count
        self.parser = PacketParser(self.replica_count)
        self.load_users = None
        self.epoch_descriptors = []
        self.completed = set()       # (descriptor, result index) certainly sent, from the port's releases

    # EVENT QUEUE
    def schedule(self, time, kind, *payload):
        heapq.heappush(self.heap, (time.point, self.sequence, kind, time, payload))
        self.sequence += 1

    def slot_time(self, tick):
        start = tick * self.period
        return Bounds(start + LANE_DELAY_POINT, start, start + LANE_DELAY_MAX)

    def anchor_time(self, lane, count):
        ticks = self.sent_ticks[lane]
        if count >= len(ticks):
            raise GuaranteeError(f"anchor at lane {lane} sample {count} lies beyond the lane's script")
        return Bounds(ticks[count] * self.period)

    def run(self):
        for lane, events in enumerate(self.lane_events):
            for event in events:
                self.schedule_lane_event(lane, event)
        self.control_index = 0
        self.control_time = Bounds(0.0)
        self.control_blocked = False
        self.control_pending = False
        self.schedule_control()
        while self.heap:
            _, _, kind, time, payload = heapq.heappop(self.heap)
            self.now = time.point
            getattr(self, "on_" + kind)(time, *payload)
        if self.control_index < len(self.actions):
            raise GuaranteeError(f"control stream stuck before action {self.control_index} (a replica load "
                                 "waits on a hop that never frees)")
        for channel in self.channels:
            if channel.queue or channel.open:
                raise GuaranteeError(f"channel {channel.number} has descriptors left at the end of the run")
        self.check_markers()
        self.check_histories()
        return self.output

    def schedule_lane_event(self, lane, event):
        kind, tick = event[0], event[1]
        if kind == "sample":
            self.schedule(self.slot_time(tick + 1), "sample", lane, tick, event[2], event[3], event[4])
        elif kind == "lock_lost":
            self.schedule(self.slot_time(tick + 1), "down", lane, "lock loss", tick)
        elif kind == "lane_reset":
            # Words still in the FIFO when the reset reaches its read side are lost
            start = tick * self.period
            self.schedule(Bounds(start + LANE_DELAY_MAX, start - 4 * self.period, start + LANE_DELAY_MAX),
                          "down", lane, "lane reset", tick)
        elif kind == "stop":
            length = event[2] * self.period
            if abs(length + self.period - STREAM_TIMEOUT) < 40:
                raise GuaranteeError(f"lane {lane} stop of {event[2]} samples is too close to the stream timeout")
            if length + self.period > STREAM_TIMEOUT:
                self.schedule(self.slot_time(tick).shift(STREAM_TIMEOUT, STREAM_TIMEOUT + 20, STREAM_TIMEOUT),
                              "down", lane, "stopped", tick)
        elif kind == "end":
            self.schedule(self.slot_time(tick).shift(STREAM_TIMEOUT, STREAM_TIMEOUT + 40, STREAM_TIMEOUT),
                          "down", lane, "stream ended", tick)

    # LANE EVENTS
    def on_sample(self, time, lane, tick, value_i, value_q, marker):
        channel = self.channels[lane]
        if time.point < self.reset_until:
            return
        if not channel.up:
            channel.up = True
            # The first sample after a loss may be one frame later than counted here
            spread = 2 * self.period
            channel.record.state_changes.append(Bounds(time.point, time.low - spread, time.high + spread))
        position = channel.position
        channel.position += 1
        channel.samples[position] = (value_i, value_q)
        channel.samples.pop(position - 4 * SEGMENT_LENGTH, None)
        if marker:
            took = self.take_descriptor(channel, position, time)
            channel.record.markers.append((time, tick, took))
        for descriptor in list(channel.open):
            if len(descriptor.started) < descriptor.segments and descriptor.next_segment_end() == position:
                forward = time.shift(0, FORWARD_WAIT_MAX + self.stall_delay(time), FORWARD_WAIT_POINT)
                descriptor.started.append(None)
                descriptor.ready_times.append(time)
                self.schedule(forward, "forward", descriptor, len(descriptor.started) - 1)

    def on_down(self, time, lane, cause, tick):
        channel = self.channels[lane]
        channel.record.disruptions.append(time)
        if not channel.up:
            return
        channel.up = False
        channel.record.state_changes.append(time)
        self.channel_down(channel, time)

    def channel_down(self, channel, time):
        for descriptor in list(channel.open):
            self.cut_sweep(channel, descriptor, time)
        for descriptor in self.recent_sweeps(channel):
            if descriptor.started and descriptor.started[-1] is not None:
                if descriptor.started[-1][1].high >= time.low:
                    self.mark_may_cut(channel, descriptor, time.high)
        while channel.queue:
            self.terminate(channel.queue.popleft(), time)
        channel.waiting = True
        channel.previous = None

    def recent_sweeps(self, channel):
        return [d for d in channel.record.descriptors if d.start is not None and not d.may_cut and d.results
                and d.results[-1][0] == "segment" and d.results[-1][1]]

    def cut_sweep(self, channel, descriptor, time):
        """End an open sweep at a loss: segments whose forward pass may have started leave, then a terminator."""
        pending = [k for k, entry in enumerate(descriptor.started) if entry is None]
        for segment in pending:
            self.forward_pass(descriptor, segment)
        if descriptor in channel.open:
            channel.open.remove(descriptor)
        for ready, forward in descriptor.started:
            if forward.high >= time.low:
                self.mark_may_cut(channel, descriptor, time.high)
        started = len(descriptor.started)
        if started < descriptor.segments:
            descriptor.results.append(("terminator", time))
            descriptor.final = time
            channel.history.clear_from(started)
        descriptor.finished = True
        self.update_busy(descriptor, time)

    def mark_may_cut(self, channel, descriptor, latest):
        descriptor.may_cut = True
        descriptor.cut_high = max(descriptor.cut_high, latest)

    # MARKERS AND SEGMENTS
    def take_descriptor(self, channel, position, time):
        if not channel.queue:
            return False
        if sum(self.possibly_open(sweep, position, time) for sweep in channel.taken) >= OPEN_SWEEPS:
            raise GuaranteeError(f"a marker of channel {channel.number} at position {position} may find "
                                 f"{OPEN_SWEEPS} sweeps open")
        descriptor = channel.queue.popleft()
        start = position + descriptor.delay
        previous = channel.previous
        if not descriptor.hop_ok:
            self.terminate(descriptor, time)
            return True
        if previous is not None:
            previous_start, previous_segments = previous
            if start < previous_start + SEGMENT_STEP * previous_segments or position < previous_start:
                self.terminate(descriptor, time)
                return True
        descriptor.start = start
        channel.previous = (start, descriptor.segments)
        channel.open.append(descriptor)
        channel.taken = channel.taken[-2 * OPEN_SWEEPS:] + [descriptor]
        return True

    def possibly_open(self, descriptor, position, time):
        """A taken sweep may still have a segment whose forward pass has not started."""
        if any(result[0] == "terminator" for result in descriptor.results):
            return False
        started = [entry for entry in descriptor.started if entry is not None]
        if len(started) == descriptor.segments and all(forward.high < time.low for _, forward in started):
            return False
        # An open head overflows once the sample 2,048 after its next segment's start arrives
        overflow = descriptor.start + SEGMENT_STEP * (descriptor.segments - 1) + 2 * SEGMENT_LENGTH
        return position < overflow + 2

    def on_forward(self, time, descriptor, segment):
        if descriptor.started[segment] is None:
            self.forward_pass(descriptor, segment)

    def forward_pass(self, descriptor, segment):
        channel = self.channels[descriptor.channel]
        ready = descriptor.ready_times[segment]
        forward = ready.shift(0, FORWARD_WAIT_MAX + self.stall_delay(ready), FORWARD_WAIT_POINT)
        descriptor.started[segment] = (ready, forward)
        first = descriptor.start + SEGMENT_STEP * segment
        samples = np.array([channel.samples[first + n] for n in range(SEGMENT_LENGTH)], dtype=np.int64)
        words, blank = compress_segment(samples[:, 0], samples[:, 1], descriptor.replica[0], descriptor.replica[1],
                                        channel.history, segment, descriptor.threshold, descriptor.monitor)
        last = segment == descriptor.segments - 1
        descriptor.results.append(("segment", last, blank, words, ready, forward))
        if last:
            descriptor.final = forward
        overflow = ready.high + (SEGMENT_LENGTH + 1) * self.period
        if forward.high + FORWARD_PASS > ready.low + (SEGMENT_LENGTH + 1) * self.period:
            self.mark_may_cut(channel, descriptor, min(forward.high, overflow))
        descriptor.inverse_pending += 1
        inverse_end = forward.shift(0, INVERSE_END_MAX + self.stall_delay(ready), INVERSE_END_POINT)
        self.schedule(inverse_end, "inverse_end", descriptor)
        if last:
            channel.open.remove(descriptor)
            channel.history.clear_from(descriptor.segments)
            descriptor.finished = True

    def on_inverse_end(self, time, descriptor):
        descriptor.inverse_pending -= 1
        self.update_busy(descriptor, time)

    def update_busy(self, descriptor, time):
        if descriptor.finished and descriptor.inverse_pending == 0 and descriptor.busy_until is None:
            descriptor.busy_until = time
            self.check_load_unblocked()

    def terminate(self, descriptor, time):
        descriptor.results.append(("terminator", time))
        descriptor.final = time
        descriptor.finished = True
        self.update_busy(descriptor, time)

    def stall_delay(self, ready):
        delay = 0
        for start, length in self.stalls:
            if start - STALL_REACH_BEFORE <= ready.high and ready.low <= start + length + STALL_RECOVERY:
                delay += length + STALL_RECOVERY
        return delay

    # CONTROL STREAM
    def schedule_control(self):
        if self.control_index >= len(self.actions) or self.control_blocked or self.control_pending:
            return
        self.control_pending = True
        action = self.actions[self.control_index]
        anchor = self.anchor_time(action[1], action[2])
        time = later(anchor, self.control_time.shift(1, 1, 1))
        self.schedule(time, "control")

    def on_control(self, time, checked=False, attempts=0):
        action = self.actions[self.control_index]
        if action[0] == "word" and not checked:
            release_low, release_high = self.port_release(time)
            low = max(time.low, release_low)
            if release_high is None:
                # The word is handled later, once the final events that may precede its release are modelled. Its
                # bounds keep their start, and the words behind it wait in the model as they do at the port.
                if attempts == RELEASE_ATTEMPTS:
                    raise GuaranteeError(f"control action {self.control_index} meets the descriptor limit, whose "
                                         "release cannot be bounded")
                again = max(low, self.now + UNMODELLED_LEAD)
                self.schedule(Bounds(again, low, max(time.high, again)), "control", False, attempts + 1)
                return
            if release_low > self.anchor_time(action[1], action[2]).high + 1000:
                self.stop_waits += 1
            high = max(time.high, release_high)
            opened = Bounds(min(max(time.point, low), high), low, high)
            if opened.point > time.point:
                self.schedule(opened, "control", True)
                return
            time = opened
        self.control_pending = False
        self.control_index += 1
        self.control_time = time
        kind = action[0]
        if kind == "word":
            self.note_completed()
            for parsed in self.parser.feed(action[3], action[4]):
                self.apply_packet(parsed, time)
        elif kind == "stall":
            anchor = self.anchor_time(action[1], action[2])
            if time.high > anchor.low + 100:
                raise GuaranteeError("a stall waits behind a blocked control stream")
            self.stall_spans.append((time.high + 2, time.low + action[3]))
        elif kind == "core_reset":
            self.core_reset(time, action[3])
        self.schedule_control()

    # DESCRIPTOR LIMIT
    def port_release(self, time):
        """Earliest and latest opening of the port for a word, the latest None while it cannot be bounded yet.

        The port is closed while DESCRIPTOR_LIMIT descriptors are counted, each from its handshake until its final
        event (last segment or terminator) is handed to the result logic.
        """
        needed = len(self.epoch_descriptors) - DESCRIPTOR_LIMIT + 1
        if needed <= 0:
            return -math.inf, -math.inf
        emissions = [self.channel_emissions(number) for number in (0, 1)]
        earliest = sorted(self.earliest_final(descriptor) for descriptor in self.epoch_descriptors)
        latest = [self.latest_handoff(descriptor, emissions) for descriptor in self.epoch_descriptors]
        latest = sorted(high for high in latest if high is not None)
        release_low = self.possible_release(earliest, needed, self.handoff_caps(earliest, emissions))
        return release_low, latest[needed - 1] if len(latest) >= needed else None

    def note_completed(self):
        """Results that have certainly left when a word passes the port.

        Fewer final events than the port needed can be queued at or ahead of such a result, so one behind it has been
        handed and the result logic has taken its last beat. With m_axis_tready high that beat leaves within two
        cycles, before a core reset behind the word can act.
        """
        needed = len(self.epoch_descriptors) - DESCRIPTOR_LIMIT + 1
        if needed <= 0:
            return
        earliest = sorted(self.earliest_final(descriptor) for descriptor in self.epoch_descriptors)
        for number in (0, 1):
            for descriptor, index, entry, _, _ in self.channel_emissions(number)[0]:
                if bisect.bisect_right(earliest, entry.high) < needed:
                    self.completed.add((descriptor.number, index))

    def final_bounds(self, descriptor):
        """A sweep that may be cut ends with its last segment or with a terminator up to that segment's start."""
        final = descriptor.final
        if not descriptor.may_cut:
            return final
        started = [entry for entry in descriptor.started if entry is not None]
        low = min([final.low] + [ready.low for ready, _ in started])
        return Bounds(final.point, low, max(final.high, descriptor.cut_high))

    def earliest_final(self, descriptor):
        if descriptor.final is not None:
            return self.final_bounds(descriptor).low
        pending = [ready.low for ready, entry in zip(descriptor.ready_times, descriptor.started) if entry is None]
        return min([self.now - UNMODELLED_LEAD] + pending)

    def handoff_caps(self, earliest, emissions):
        """Spans (end, most final events handed before it ends) in which the result logic hands on nothing new.

        While m_axis_tready is low the pin register and the skid buffer take at most two beats, so no more than
        STALL_HANDOFFS events are handed after a stall begins. While a segment that has certainly been handed, and
        cannot be cut, has not yet had time for its 512 beats, nothing queued behind it is handed.
        """
        caps = [(last, bisect.bisect_right(earliest, first) + STALL_HANDOFFS) for first, last in self.stall_spans]
        for number in (0, 1):
            for descriptor, index, entry, _, before in emissions[number][0]:
                if descriptor.results[index][0] != "segment" or descriptor.may_cut:
                    continue
                handed = self.handoff_high(number, entry.high, before, emissions)
                left = entry.low + FIRST_BEAT_MIN + SEGMENT_STEP - 1
                if handed is not None and handed < left:
                    caps.append((left, bisect.bisect_right(earliest, entry.high)))
        return caps

    def possible_release(self, earliest, needed, caps):
        """Earliest time at which the needed number of final events can have been handed to the result logic."""
        def possible(moment):
            return min([bisect.bisect_right(earliest, moment)] + [most for last, most in caps if moment < last])

        candidates = sorted(set(earliest) | {last for last, _ in caps})
        return next((moment for moment in candidates if possible(moment) >= needed), candidates[-1])

    def channel_emissions(self, number):
        """Every known result of a channel with its entry into the event queue, its latest last beat and the latest
        last beat of the result before it, and the earliest entry of any result not yet modelled."""
        entries = []
        previous_high = 0.0
        unknown = math.inf
        for descriptor in (d for d in self.epoch_descriptors if d.channel == number):
            if unknown == math.inf:
                for index, result in enumerate(descriptor.results):
                    if result[0] == "segment":
                        entry = result[5]
                        high = max(entry.high + LAST_BEAT_MAX, previous_high + 2 * SEGMENT_STEP)
                        if descriptor.may_cut:
                            span = Bounds(descriptor.cut_high, result[4].low, descriptor.cut_high)
                            high = max(high, descriptor.cut_high + self.stall_delay(span) + TERMINATOR_SLACK)
                    else:
                        entry = result[1]
                        high = max(entry.high + self.stall_delay(entry), previous_high) + TERMINATOR_SLACK
                    entries.append((descriptor, index, entry, high, previous_high))
                    previous_high = high
            if descriptor.final is None:
                unknown = min(unknown, self.earliest_final(descriptor))
        return entries, unknown

    def handoff_high(self, number, entry_high, before, emissions):
        """Latest hand-off of an event to the result logic: every event that may be queued ahead of it has left."""
        other, unknown = emissions[1 - number]
        if unknown <= entry_high:
            return None
        ahead = [high for _, _, entry, high, _ in other if entry.low <= entry_high]
        return max([entry_high, before] + ahead) + 2

    def latest_handoff(self, descriptor, emissions):
        if descriptor.final is None:
            return None
        own = [item for item in emissions[descriptor.channel][0] if item[0] is descriptor]
        if not own:
            return None
        return self.handoff_high(descriptor.channel, self.final_bounds(descriptor).high, own[-1][4], emissions)

    def apply_packet(self, parsed, time):
        kind = parsed[0]
        if kind == "descriptor":
            self.accept_descriptor(parsed[1], time)
        elif kind == "threshold":
            _, channel, value, monitor = parsed
            self.thresholds[channel] = value
            self.monitors[channel] = monitor
        elif kind == "load_header":
            hop = parsed[1]
            users = [d for d in self.epoch_descriptors if d.hop == hop and d.busy_until is None]
            self.load_users = (hop, users, time)
            self.control_blocked = True
            self.check_load_unblocked()
        elif kind == "load_bin":
            _, hop, index, word = parsed
            if index == 0:
                self.replica_valid[hop] = False
                self.replicas[hop] = self.replicas[hop].copy()
            self.replicas[hop][0][index] = signed16(word >> 16)
            self.replicas[hop][1][index] = signed16(word)
        elif kind == "load_end":
            _, hop, complete = parsed
            self.replica_valid[hop] = complete

    def check_load_unblocked(self):
        if not self.control_blocked or self.load_users is None:
            return
        hop, users, header_time = self.load_users
        if any(user.busy_until is None for user in users):
            return
        free = later(header_time, *[user.busy_until for user in users])
        self.control_blocked = False
        self.load_users = None
        self.control_time = free.shift(1, 3, 1)
        self.schedule_control()

    def accept_descriptor(self, fields, time):
        channel = self.channels[fields["channel"]]
        hop = fields["hop"]
        hop_ok = hop < self.replica_count and self.replica_valid[hop]
        replica = self.replicas[hop] if hop < self.replica_count else None
        descriptor = Descriptor(self.descriptor_count, channel.number, fields, self.thresholds[channel.number],
                                self.monitors[channel.number], hop_ok, replica, time)
        self.descriptor_count += 1
        channel.record.descriptors.append(descriptor)
        self.epoch_descriptors.append(descriptor)
        self.output[channel.number].append(descriptor)
        self.check_state_margin(channel, time)
        if not channel.up or (channel.waiting and not descriptor.restart):
            self.terminate(descriptor, time)
            return
        if len(channel.queue) >= QUEUE_DEPTH:
            raise GuaranteeError(f"descriptor {descriptor.number} meets a full queue on channel {channel.number}")
        channel.waiting = False
        channel.queue.append(descriptor)

    def check_state_margin(self, channel, time):
        margin = STATE_MARGIN_SAMPLES * self.period
        for change in channel.record.state_changes:
            if change.low - margin <= time.high and time.low <= change.high + margin:
                raise GuaranteeError(f"a descriptor of channel {channel.number} is accepted within "
                                     f"{STATE_MARGIN_SAMPLES} samples of the channel going up or down")

    # CORE RESET
    def core_reset(self, time, length):
        # A channel that goes down at the core reset (a lane reset asserted with it) may go down first, and its
        # terminators then leave before the reset, in the reset's uncertain span.
        early = sorted(entry for entry in self.heap if entry[2] == "down" and entry[3].low <= time.high)
        for entry in early:
            self.heap.remove(entry)
            self.on_down(entry[3], *entry[4])
        for channel in self.channels:
            channel.record.disruptions.append(time)
            channel.record.state_changes.append(time.shift(0, length + 8, 0))
            self.output[channel.number].append(("reset", time, frozenset(self.completed)))
        self.heap = [entry for entry in self.heap if entry[2] not in ("forward", "inverse_end")]
        heapq.heapify(self.heap)
        self.core_reset_state()
        self.control_time = time.shift(length + 4, length + 8, length + 4)
        # Samples inside the lane FIFOs at the reset are lost
        self.reset_until = time.high + length + 10

    # CHECKS
    def check_markers(self):
        for number, record in enumerate(self.records):
            margin = MARKER_MARGIN_SAMPLES * self.period
            for marker, tick, took in record.markers:
                for descriptor in record.descriptors:
                    accepted = descriptor.accepted
                    if marker.low - margin <= accepted.high and accepted.low <= marker.high + margin:
                        raise GuaranteeError(f"descriptor {descriptor.number} is accepted within "
                                             f"{MARKER_MARGIN_SAMPLES} samples of a marker of channel "
                                             f"{number} (lane sample {tick})")
                for disruption in record.disruptions:
                    near = disruption.low - margin <= marker.high and marker.low <= disruption.high + margin
                    if near and took:
                        raise GuaranteeError(f"marker at lane {number} sample {tick} lies within "
                                             f"{MARKER_MARGIN_SAMPLES} samples of a disruption")

    def check_histories(self):
        for number, entries in enumerate(self.output):
            uncertain = False
            for entry in entries:
                if not isinstance(entry, Descriptor):
                    uncertain = False
                    continue
                if uncertain and entry.threshold <= HIGHEST_LEVEL and entry.start is not None:
                    raise GuaranteeError(f"descriptor {entry.number} can blank on channel {number} whose history "
                                         "depends on a may-cut sweep")
                uncertain = uncertain or entry.may_cut


# EXPECTED STREAMS
def emission_bounds(results, ahead=None):
    """Earliest first beat and latest last beat of each result event of one channel, in order.

    LAST_BEAT_MAX already lets a segment wait for one of the other channel. With ahead, a function of a terminator's
    entry into the event queue, a terminator also waits for the latest last beat that it returns (the other channel's
    events that may be queued ahead of it).
    """
    bounds = []
    previous_high = 0.0
    for result in results:
        if result[0] == "segment":
            forward = result[5]
            low = forward.low + FIRST_BEAT_MIN
            high = max(forward.high + LAST_BEAT_MAX, previous_high + 2 * SEGMENT_STEP)
        else:
            low = result[1].low
            blocked = ahead(result[1]) if ahead is not None else 0.0
            high = max(result[1].high, previous_high, blocked) + TERMINATOR_SLACK
        bounds.append((low, high))
        previous_high = high
    return bounds


def result_entry(result):
    """Bounds of a result event's entry into the event queue."""
    return result[5] if result[0] == "segment" else result[1]


def blocked_bounds(results, other_results):
    """Emission bounds of one channel's results behind the other channel's, whose bounds are taken on their own."""
    other = [(result_entry(result), high) for result, (_, high) in zip(other_results, emission_bounds(other_results))]

    def ahead(entry):
        return max([0.0] + [high for other_entry, high in other if other_entry.low <= entry.high])

    return emission_bounds(results, ahead)


def epoch_results(entries):
    """The results of each core reset epoch of one channel, the last epoch included."""
    epochs = [[]]
    for entry in entries:
        if isinstance(entry, Descriptor):
            epochs[-1].extend(entry.results)
        else:
            epochs.append([])
    return epochs


def expected_lines(entries, other_entries=None):
    lines = []
    pending = []                     # descriptors of the epoch, in order
    other_epochs = epoch_results(other_entries) if other_entries is not None else None
    epoch = 0
    for entry in entries + [None]:
        if isinstance(entry, Descriptor):
            pending.append(entry)
            continue
        if entry is None:
            for descriptor in pending:
                lines.extend(descriptor_lines(descriptor, descriptor.results, descriptor.may_cut))
            break
        reset_time, completed = entry[1], entry[2]
        results = [(d, r) for d in pending for r in d.results]
        keys = [(d.number, index) for d in pending for index in range(len(d.results))]
        if other_epochs is None:
            bounds = emission_bounds([r for _, r in results])
        else:
            bounds = blocked_bounds([r for _, r in results], other_epochs[epoch])
        epoch += 1
        certain = []
        uncertain = []
        for (descriptor, result), key, (low, high) in zip(results, keys, bounds):
            if (high < reset_time.low or key in completed) and not uncertain:
                certain.append((descriptor, result))
            elif low <= reset_time.high:
                uncertain.append((descriptor, result))
            else:
                break
        if any(descriptor.may_cut for descriptor, _ in uncertain):
            raise GuaranteeError("a may-cut sweep falls in a core reset's uncertain span")
        lines.extend(group_lines(certain))
        lines.append("reset_may_cut")
        lines.extend(group_lines(uncertain))
        lines.append("core_reset")
        pending = []
    lines.append("end")
    return lines


def group_lines(pairs):
    lines = []
    index = 0
    while index < len(pairs):
        descriptor = pairs[index][0]
        results = []
        while index < len(pairs) and pairs[index][0] is descriptor:
            results.append(pairs[index][1])
            index += 1
        lines.extend(descriptor_lines(descriptor, results, descriptor.may_cut))
    return lines


def descriptor_lines(descriptor, results, may_cut):
    lines = ["sweep_may_cut"] if may_cut else []
    monitor = " monitor" if descriptor.monitor else ""
    lines.append(f"# descriptor {descriptor.number} hop {descriptor.hop} segments {descriptor.segments} "
                 f"delay {descriptor.delay} threshold {descriptor.threshold}{monitor}")
    for result in results:
        if result[0] == "segment":
            _, last, blank, words, _, _ = result
            lines.append(f"segment {int(last)} {int(blank)}")
            lines.extend(f"{word:08x}" for word in words)
        else:
            lines.append("terminator")
    return lines


def model_case(folder, replica_count=REPLICA_COUNT):
    folder = pathlib.Path(folder)
    lane_items = [read_lane(folder / f"lane{lane}.txt") for lane in (0, 1)]
    lane_period_ps, actions = read_control(folder / "control.txt")
    model = KermesiteModel(lane_items, lane_period_ps, actions, replica_count)
    output = model.run()
    return model, [expected_lines(output[channel], output[1 - channel]) for channel in (0, 1)]


def main():
    parser = argparse.ArgumentParser(description="Kermesite-PC model: expected result streams of a case")
    parser.add_argument("case", help="folder with lane0.txt, lane1.txt and control.txt")
    parser.add_argument("--check", action="store_true", help="compare with the folder's expected files")
    arguments = parser.parse_args()
    _, streams = model_case(arguments.case)
    status = 0
    for channel, lines in enumerate(streams):
        path = pathlib.Path(arguments.case) / f"expected{channel}.txt"
        if arguments.check:
            written = [line for line in path.read_text().splitlines() if not line.startswith("#")]
            if written != [line for line in lines if not line.startswith("#")]:
                print(f"{path}: differs from the model")
                status = 1
        else:
            path.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
