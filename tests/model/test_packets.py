import pytest

from kermesite_model import FFT_SIZE, PacketParser

DESCRIPTOR = (1 << 28) | (1 << 27) | (1 << 26) | (5 << 22) | (7 << 16) | 1234


def feed_all(parser, words):
    actions = []
    for word, last in words:
        actions.extend(parser.feed(word, last))
    return actions


def kinds(actions):
    return [action[0] for action in actions]


# DESCRIPTORS
def test_descriptor_fields():
    actions = PacketParser().feed(DESCRIPTOR, 1)
    assert actions == [("descriptor", {"restart": 1, "channel": 1, "hop": 5, "segments": 7, "delay": 1234})]


def test_descriptor_hop_above_replica_count_is_accepted():
    word = (1 << 28) | (12 << 22) | (1 << 16)
    assert kinds(PacketParser().feed(word, 1)) == ["descriptor"]


@pytest.mark.parametrize("segments", [0, 33, 63])
def test_descriptor_segment_count_out_of_range(segments):
    word = (1 << 28) | (segments << 16)
    assert kinds(PacketParser().feed(word, 1)) == ["drop"]


def test_descriptor_without_tlast_drops_to_tlast():
    parser = PacketParser()
    actions = feed_all(parser, [(DESCRIPTOR, 0), (DESCRIPTOR, 0), (DESCRIPTOR, 1), (DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]


# THRESHOLDS
def test_threshold():
    assert PacketParser().feed((2 << 28) | (1 << 8) | 37, 1) == [("threshold", 1, 37, 0)]


def test_threshold_monitor():
    assert PacketParser().feed((2 << 28) | (1 << 9) | 37, 1) == [("threshold", 0, 37, 1)]


@pytest.mark.parametrize("bit", [10, 15, 27])
def test_threshold_reserved_bits(bit):
    assert kinds(PacketParser().feed((2 << 28) | (1 << bit) | (1 << 9) | 37, 1)) == ["drop"]


def test_threshold_monitor_without_tlast_drops_to_tlast():
    parser = PacketParser()
    actions = feed_all(parser, [((2 << 28) | (1 << 9) | 37, 0), ((2 << 28) | 5, 1), (DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]


# REPLICA LOADS
def load_words(hop, count, last_at=None):
    last_at = count - 1 if last_at is None else last_at
    return [((3 << 28) | hop, 0)] + [(index, int(index == last_at)) for index in range(count)]


def test_replica_load_complete():
    actions = feed_all(PacketParser(), load_words(4, FFT_SIZE))
    assert kinds(actions) == ["load_header"] + ["load_bin"] * FFT_SIZE + ["load_end"]
    assert actions[-1] == ("load_end", 4, True)
    assert actions[5] == ("load_bin", 4, 4, 4)


def test_replica_load_short():
    actions = feed_all(PacketParser(), load_words(2, 600))
    assert actions[-1] == ("load_end", 2, False)


def test_replica_load_long_writes_only_1024_bins():
    actions = feed_all(PacketParser(), load_words(2, 1030))
    assert kinds(actions).count("load_bin") == FFT_SIZE
    assert actions[-1] == ("load_end", 2, False)


def test_replica_load_hop_out_of_range_drops_whole_packet():
    parser = PacketParser(replica_count=8)
    actions = feed_all(parser, load_words(8, FFT_SIZE) + [(DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]


def test_replica_count_parameter():
    assert kinds(PacketParser(replica_count=9).feed((3 << 28) | 8, 0)) == ["load_header"]
    assert kinds(PacketParser(replica_count=6).feed((3 << 28) | 6, 0)) == ["drop"]


def test_replica_reserved_bits():
    actions = feed_all(PacketParser(), [((3 << 28) | (1 << 4) | 1, 0), (0, 0), (0, 1), (DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]


def test_replica_header_with_tlast():
    actions = feed_all(PacketParser(), [((3 << 28) | 1, 1), (DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]


# OTHER TYPES
@pytest.mark.parametrize("packet_type", [0, 4, 7, 15])
def test_unknown_type_drops_to_tlast(packet_type):
    actions = feed_all(PacketParser(), [(packet_type << 28, 0), (DESCRIPTOR, 0), (DESCRIPTOR, 1), (DESCRIPTOR, 1)])
    assert kinds(actions) == ["drop", "descriptor"]
