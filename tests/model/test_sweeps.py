import numpy as np
import pytest

from kermesite_model import (GuaranteeError, KermesiteModel, compress_segment, ChannelHistory, expected_lines,
                             receive_lane, signed16)

LEAD = 100


def lane_items(length, markers, bad=(), seed=0):
    rng = np.random.default_rng(seed)
    values = rng.integers(-3000, 3000, (length, 2))
    items = []
    for index in range(length):
        frame = "m" if index in markers else ("b" if index in bad else "n")
        items.append(("sample", int(values[index, 0]), int(values[index, 1]), frame))
    items.append(("end",))
    return items


def descriptor_word(channel, hop, segments, delay=0, restart=0):
    return (1 << 28) | (restart << 27) | (channel << 26) | (hop << 22) | (segments << 16) | delay


def load_actions(count, hop):
    actions = [("word", 0, count, (3 << 28) | hop, 0)]
    actions += [("word", 0, count, 0x40000000, int(index == 1023)) for index in range(1024)]
    return actions


def run(markers, descriptors, length=None, bad=(), lead=LEAD):
    """One channel (0) with the other lane idle; descriptors are (marker, hop, segments, delay, restart)."""
    length = length or max(markers) + 2000
    actions = load_actions(0, 0)
    for marker, hop, segments, delay, restart in descriptors:
        actions.append(("word", 0, marker - lead, descriptor_word(0, hop, segments, delay, restart), 1))
    lanes = [lane_items(length, set(markers), bad), lane_items(length, set(), seed=1)]
    model = KermesiteModel(lanes, 2000, actions)
    output = model.run()
    return model, output[0], expected_lines(output[0])


def outcomes(entries):
    result = []
    for descriptor in entries:
        result.append(tuple("T" if item[0] == "terminator" else "S" for item in descriptor.results))
    return result


# OVERLAP RULE
def test_sweeps_back_to_back_at_the_limit():
    _, entries, _ = run([400, 400 + 1024, 400 + 2048], [(400, 0, 2, 0, 1), (1424, 0, 2, 0, 0), (2448, 0, 1, 0, 0)])
    assert outcomes(entries) == [("S", "S"), ("S", "S"), ("S",)]


def test_overlap_by_more_than_512_ends_at_marker():
    _, entries, _ = run([400, 1423, 2000], [(400, 0, 2, 0, 1), (1423, 0, 1, 0, 0), (2000, 0, 1, 0, 0)])
    assert outcomes(entries) == [("S", "S"), ("T",), ("S",)]


def test_marker_before_previous_start_ends_at_marker():
    # The second sweep would start late enough, but its marker comes before the first sweep starts
    _, entries, _ = run([400, 800, 1400], [(400, 0, 1, 1000, 1), (800, 0, 1, 1200, 0), (1400, 0, 1, 600, 0)])
    assert outcomes(entries) == [("S",), ("T",), ("S",)]


def test_rejected_sweep_keeps_previous_reference():
    # The second sweep is rejected, so the third is checked against the first
    _, entries, _ = run([400, 900, 1300], [(400, 0, 2, 0, 1), (900, 0, 1, 0, 0), (1300, 0, 1, 0, 0)])
    assert outcomes(entries) == [("S", "S"), ("T",), ("T",)]


def test_invalid_hop_and_restart_rules():
    _, entries, _ = run([400, 1000, 1600], [(400, 0, 1, 0, 0), (1000, 0, 1, 0, 1), (1600, 3, 1, 0, 0)])
    assert outcomes(entries) == [("T",), ("S",), ("T",)]


# LOCK LOSS
def test_lock_loss_cuts_open_sweep_and_queue():
    model, entries, lines = run([400, 1936, 4500], [(400, 0, 3, 0, 1), (1936, 0, 3, 0, 0), (4500, 0, 1, 0, 0)],
                                bad=(1936 + 1800,))
    assert outcomes(entries) == [("S", "S", "S"), ("S", "S", "T"), ("T",)]
    assert model.channels[0].history.counts[:3] == [2, 2, 0]
    assert "sweep_may_cut" not in lines


def test_loss_without_open_sweep_keeps_history():
    model, entries, lines = run([400, 2000], [(400, 0, 1, 0, 1), (2000, 0, 1, 0, 1)], bad=(1700,))
    assert outcomes(entries) == [("S",), ("S",)]
    assert model.channels[0].history.counts[0] == 2


def test_lock_needs_four_good_frames_in_a_row():
    frames = "n" * 6 + "bnnn" * 10 + "n" * 5
    items = [("sample", index, 0, frame) for index, frame in enumerate(frames)] + [("end",)]
    events, _ = receive_lane(items)
    assert [event[1] for event in events if event[0] == "lock_lost"] == [6]
    assert [event[1] for event in events if event[0] == "sample"] == [3, 4, 5] + list(range(46, 51))


def test_marker_near_lock_loss_is_refused():
    with pytest.raises(GuaranteeError):
        run([400, 1500], [(400, 0, 1, 0, 1), (1500, 0, 1, 0, 0)], bad=(1530,))


# DATAPATH
def test_segment_matches_floating_point_correlation():
    rng = np.random.default_rng(4)
    samples = rng.normal(0, 1500, (1024, 2)).round().astype(np.int64)
    waveform = np.exp(1j * np.pi * 0.4 * np.arange(300) ** 2 / 300)
    spectrum = np.conj(np.fft.fft(waveform, 1024))
    scale = 30000 / np.abs(np.concatenate([spectrum.real, spectrum.imag])).max()
    replica_re = np.round(spectrum.real * scale).astype(np.int64)
    replica_im = np.round(spectrum.imag * scale).astype(np.int64)
    samples[200:500, 0] += np.round(4000 * waveform.real).astype(np.int64)
    samples[200:500, 1] += np.round(4000 * waveform.imag).astype(np.int64)
    words, blank = compress_segment(samples[:, 0], samples[:, 1], replica_re, replica_im, ChannelHistory(), 0, 255)
    result = np.array([signed16(word >> 16) + 1j * signed16(word) for word in words])
    signal = samples[:, 0] + 1j * samples[:, 1]
    reference = np.fft.ifft(np.fft.fft(signal) * (replica_re + 1j * replica_im))[:512] * 4 / (256 * 32768)
    assert not blank
    assert np.argmax(np.abs(result)) == 200
    assert np.abs(result - reference).max() < 8


def test_monitor_flags_without_zeroing():
    rng = np.random.default_rng(5)
    replica_re = rng.integers(-20000, 20000, 1024)
    replica_im = rng.integers(-20000, 20000, 1024)
    quiet = [rng.normal(0, 1000, (1024, 2)).round().astype(np.int64) for _ in range(4)]
    loud = rng.normal(0, 1000, (1024, 2)).round().astype(np.int64)
    loud[:, 0] += np.round(8000 * np.cos(2 * np.pi * 0.3 * np.arange(1024))).astype(np.int64)
    passes = {}
    for monitor in (False, True):
        history = ChannelHistory()
        for samples in quiet:
            compress_segment(samples[:, 0], samples[:, 1], replica_re, replica_im, history, 0, 16, monitor)
        words, blank = compress_segment(loud[:, 0], loud[:, 1], replica_re, replica_im, history, 0, 16, monitor)
        passes[monitor] = (words, blank, history.levels[0])
    unblanked, flag = compress_segment(loud[:, 0], loud[:, 1], replica_re, replica_im, ChannelHistory(), 0, 255)
    assert passes[False][1] and passes[True][1] and not flag
    assert passes[True][0] == unblanked
    assert passes[False][0] != unblanked
    assert passes[True][2] == passes[False][2]


# PULSE COUNTS
def test_shorter_sweep_clears_higher_segment_counts():
    model, entries, _ = run([400, 1936, 2448], [(400, 0, 3, 0, 1), (1936, 0, 1, 0, 0), (2448, 0, 3, 0, 0)],
                            length=5000)
    assert outcomes(entries) == [("S", "S", "S"), ("S",), ("S", "S", "S")]
    assert model.channels[0].history.counts[:4] == [3, 1, 1, 0]


# GENERATOR GUARANTEES
def test_descriptor_close_to_marker_is_refused():
    with pytest.raises(GuaranteeError, match="within 64 samples of a marker"):
        run([400, 1500], [(400, 0, 1, 0, 1), (1500, 0, 1, 0, 0)], lead=30)


def test_full_queue_is_refused():
    markers = [2000 + 600 * index for index in range(5)]
    descriptors = [(1000, 0, 1, 0, 1)] + [(1000 + 10 * index, 0, 1, 0, 0) for index in range(1, 5)]
    with pytest.raises(GuaranteeError, match="full queue"):
        run(markers, descriptors)


# DESCRIPTOR LIMIT
def limit_case(late_marker, stall_at=1200, stall_ns=40000, burst=31):
    """A stall, a burst of descriptors for channel 1 (up, never restarted) and one for channel 0 behind them."""
    markers = [400, late_marker]
    actions = load_actions(0, 0)
    actions.append(("word", 0, 0, descriptor_word(0, 0, 1, restart=1), 1))
    actions.append(("stall", 0, stall_at, stall_ns))
    actions += [("word", 0, stall_at + 100, descriptor_word(1, 0, 1), 1) for _ in range(burst)]
    actions.append(("word", 0, stall_at + 200, descriptor_word(0, 0, 1), 1))
    lanes = [lane_items(late_marker + 2000, set(markers)), lane_items(late_marker + 2000, set(), seed=1)]
    model = KermesiteModel(lanes, 2000, actions)
    output = model.run()
    return model, output


def test_descriptor_limit_holds_the_port_until_the_stall_ends():
    model, output = limit_case(6000)
    late = output[0][-1]
    stall_end = 1200 * 16 + 40000
    assert model.stop_waits >= 1
    assert stall_end <= late.accepted.low < late.accepted.high < 6000 * 16
    assert outcomes(output[0]) == [("S",), ("S",)]
    assert outcomes(output[1]) == [("T",)] * 31


def test_descriptor_limit_not_reached_leaves_the_port_open():
    model, output = limit_case(6000, burst=20)
    assert model.stop_waits == 0
    assert output[0][-1].accepted.high == (1200 + 200) * 16


def test_descriptor_behind_the_limit_near_a_marker_is_refused():
    with pytest.raises(GuaranteeError, match="within 64 samples of a marker"):
        limit_case(3750)


def test_four_open_sweeps_are_refused():
    # Behind a stall no forward pass is known to start, and only the overflow after 2,048 samples closes a sweep
    markers = [400 + 512 * index for index in range(6)]
    actions = load_actions(0, 0)
    actions.append(("stall", 0, 300, 60000))
    actions += [("word", 0, 0, descriptor_word(0, 0, 1, restart=int(index == 0)), 1) for index in range(4)]
    actions += [("word", 0, marker + 100, descriptor_word(0, 0, 1), 1) for marker in markers[:2]]
    lanes = [lane_items(6000, set(markers)), lane_items(6000, set(), seed=1)]
    with pytest.raises(GuaranteeError, match="may find 4 sweeps open"):
        KermesiteModel(lanes, 2000, actions).run()


def reset_behind_limit(burst):
    """Channel 1's ended lane turns each burst descriptor into a terminator, queued behind channel 0's second segment,
    which holds the result logic; a channel 0 descriptor and a core reset follow."""
    actions = load_actions(0, 0)
    actions.append(("word", 0, 0, descriptor_word(0, 0, 1, restart=1), 1))
    actions.append(("word", 0, 0, descriptor_word(0, 0, 1), 1))
    actions += [("word", 0, 2270, descriptor_word(1, 0, 1), 1) for _ in range(burst)]
    actions.append(("word", 0, 2270, descriptor_word(0, 0, 1), 1))
    actions.append(("core_reset", 0, 2270, 16))
    lanes = [lane_items(4000, {400, 1000}), lane_items(1000, set(), seed=1)]
    model = KermesiteModel(lanes, 2000, actions)
    output = model.run()
    held = [entry for entry in output[0] if not isinstance(entry, tuple)][-1]
    return held, [expected_lines(output[channel], output[1 - channel]) for channel in (0, 1)]


def structure(lines):
    keywords = ("segment", "terminator", "sweep_may_cut", "reset_may_cut", "core_reset", "end")
    return [line.split()[0] for line in lines if line.split()[0] in keywords]


def test_reset_behind_the_limit_waits_for_the_segment_ahead():
    held, (lines0, lines1) = reset_behind_limit(28)
    # The second segment can send no beat before 4,096 ns after its forward start, 1,024 samples after its marker
    assert held.accepted.low >= (1000 + 1024) * 16 + 4096 + 511
    assert structure(lines0) == ["segment", "segment", "reset_may_cut", "core_reset", "end"]
    assert structure(lines1) == ["reset_may_cut"] + ["terminator"] * 28 + ["core_reset", "end"]


def test_reset_below_the_limit_cuts_the_segment():
    held, (lines0, lines1) = reset_behind_limit(27)
    assert held.accepted.high < 2270 * 16 + 100
    assert structure(lines0) == ["segment", "reset_may_cut", "core_reset", "end"]
