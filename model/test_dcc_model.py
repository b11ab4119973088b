import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dcc_model as m
from dcc_model import Coefficient, LinkSlot, Status

ROOT = Path(__file__).resolve().parent.parent
MIXED = ROOT / "tests" / "cases" / "mixed"


def complete_slot(event_number=0, common_modes=(0, 0), channels=None):
    channels = channels or [m.channel_word(0)] * m.CHANNELS
    words = m.packet_words(event_number, 0x123, [m.common_mode_word(v) for v in common_modes], channels)
    return LinkSlot(Status.COMPLETE, words)


def keep_all():
    return [Coefficient(0, 0, 0)] * m.COEF_WORDS


# crc

def test_crc_check_value():
    assert m.crc32_bytes(b"123456789") == 0x0376E6E7


def test_crc_of_words_matches_bytes():
    generator = random.Random(1)
    words = [generator.getrandbits(64) for _ in range(5)]
    data = b"".join(word.to_bytes(8, "big") for word in words)
    assert m.crc32_words(words) == m.crc32_bytes(data)


def test_crc_of_nothing_is_init():
    assert m.crc32_words([]) == 0xFFFFFFFF


# zero suppression

def test_threshold_hand_case():
    # threshold 256*10 + 4*128*20 = 12800, and 64*100 = 6400 is taken off the signal
    coefficient = Coefficient(frac=64, mult=128, offset=10)
    assert not m.channel_kept(m.channel_word(75, 100), coefficient, 20)
    assert m.channel_kept(m.channel_word(76, 100), coefficient, 20)


def test_negative_signal_dropped():
    coefficient = Coefficient(frac=255, mult=0, offset=0)
    assert not m.channel_kept(m.channel_word(10, 1023), coefficient, 0)


def test_tot_always_kept():
    coefficient = Coefficient(frac=0, mult=255, offset=4095)
    assert m.channel_kept(m.channel_word(0, 5, tot=True), coefficient, 1023)


def test_toa_flag_does_not_change_threshold():
    coefficient = Coefficient(frac=0, mult=0, offset=50)
    assert not m.channel_kept(m.channel_word(50, toa=True), coefficient, 0)
    assert m.channel_kept(m.channel_word(51, toa=True), coefficient, 0)


def test_coefficient_word_format():
    coefficient = Coefficient.from_word(0x12345ABC)
    assert coefficient == Coefficient(frac=0x12, mult=0x34, offset=0xABC)
    assert coefficient.word() == 0x12340ABC


def test_short_slot_keeps_only_arrived_channels():
    slot = complete_slot(channels=[m.channel_word(0, tot=True)] * m.CHANNELS)
    words = m.short_packet(slot.words, 10)
    short = LinkSlot.from_packet(words, Status.SHORT)
    assert len(short.words) == 10
    kept = m.channel_map(short, [Coefficient()] * m.CHANNELS, 0)
    assert kept == 0b1111111


# common mode

def test_group_of_four_with_three_valid_links():
    slots = [complete_slot(common_modes=(10, 11)),
             complete_slot(common_modes=(20, 21)),
             LinkSlot(Status.LATE),
             complete_slot(common_modes=(30, 33))]
    slots += [LinkSlot(Status.DISABLED)] * 4
    # 125 / 6 = 20.8
    assert m.common_modes(slots, cm_group4=True)[:4] == [20] * 4


def test_group_divisors():
    slots = [complete_slot(common_modes=(i, i + 1)) for i in range(0, 16, 2)]
    assert m.common_modes(slots, cm_group4=False) == [1, 1, 5, 5, 9, 9, 13, 13]
    assert m.common_modes(slots, cm_group4=True) == [3] * 4 + [11] * 4

    slots[1] = LinkSlot(Status.DISABLED)
    assert m.common_modes(slots, cm_group4=False)[:2] == [0, 0]


def test_common_mode_needs_three_words():
    header_only = LinkSlot.from_packet(m.short_packet(complete_slot(common_modes=(500, 500)).words, 2),
                                       Status.SHORT)
    three = LinkSlot.from_packet(m.short_packet(complete_slot(common_modes=(7, 8)).words, 3), Status.SHORT)
    assert m.group_common_mode([header_only, three], range(2)) == 7


def test_common_mode_ignores_other_bits():
    slot = complete_slot()
    slot.words[1] = m.common_mode_word(100, 0xFFFFFFFF)
    slot.words[2] = m.common_mode_word(3, 0xFFFFFFFF)
    assert slot.common_modes() == [100, 3]


def test_group_without_valid_link():
    slots = [LinkSlot(Status.LATE), LinkSlot(Status.MISSING)] + [complete_slot()] * 6
    packets = m.build_subpackets(slots, keep_all(), cm_group4=False)
    assert m.common_modes(slots, False)[:2] == [0, 0]
    assert [packet.kept for packet in packets[:2]] == [0, 0]


# packing

def test_packed_field_widths():
    assert m.channel_fields(m.channel_word(0x155)) == [(0x155, 12)]
    assert m.channel_fields(m.channel_word(1, 2, 3, tot=True)) == [(0x801, 12), (2, 10)]
    assert m.channel_fields(m.channel_word(1, 2, 3, toa=True)) == [(0x401, 12), (3, 10)]
    assert m.channel_fields(m.channel_word(1, 2, 3, True, True)) == [(0xC01, 12), (2, 10), (3, 10)]


def test_pack_bit_positions():
    words = [m.channel_word(0x3FF, 0x155, 0x2AA, tot=True, toa=True), m.channel_word(0x001)]
    slot = complete_slot(channels=words + [m.channel_word(0)] * 35)
    data = m.pack_channels(slot, 0b11)
    # 0xFFF in 63..52, 0x155 in 51..42, 0x2AA in 41..32, then 0x001 in 31..20
    assert data == [0xFFF556AA00100000]


def test_pack_crosses_word_boundary():
    slot = complete_slot(channels=[m.channel_word(0x3FF)] * m.CHANNELS)
    data = m.pack_channels(slot, 0b111111)
    assert data == [0x3FF3FF3FF3FF3FF3, 0xFF00000000000000]


def test_subpacket_fields():
    slot = complete_slot(event_number=9, channels=[m.channel_word(0x3FF)] * m.CHANNELS)
    packet = m.pack_link(5, slot, [Coefficient(0, 0, 0)] * m.CHANNELS, 0)
    assert packet.kept == (1 << 37) - 1
    assert len(packet.data) == 7
    assert packet.sp1 == (5 << 61) | (0 << 58) | (7 << 53) | ((1 << 37) - 1)
    assert packet.sp0 >> 32 == slot.words[0]
    assert packet.crc == m.crc32_words(packet.data + [packet.sp1])


def test_event_length_limits():
    empty = m.build_event(3, [LinkSlot(Status.LATE)] * 8, keep_all())
    assert empty.length == 16

    full_channel = m.channel_word(1, 2, 3, tot=True, toa=True)
    slots = [complete_slot(channels=[full_channel] * m.CHANNELS) for _ in range(8)]
    full = m.build_event(4, slots, keep_all())
    assert full.length == 168
    assert full.flags == 0


def test_truncated_event_layout():
    slots = [complete_slot(event_number=2, channels=[m.channel_word(0, tot=True)] * m.CHANNELS)] * 8
    event = m.build_event(2, slots, keep_all(), truncated=True)
    assert event.length == 16
    assert event.flags == m.FLAG_TRUNCATED
    for link in range(8):
        sp0, sp1 = event.body[2 * link:2 * link + 2]
        assert sp1 == (link << 61) | ((1 << 37) - 1)
        assert sp0 >> 32 == slots[link].words[0]
        assert sp0 & 0xFFFFFFFF == m.crc32_words([sp1])


def test_event_header_and_output_order():
    slots = [complete_slot(event_number=0xABC)] * 7 + [LinkSlot(Status.DISABLED)]
    event = m.build_event(0xABC, slots, [Coefficient(0, 0, 1)] * m.COEF_WORDS)
    assert event.header == 0xEBABC01040000000
    assert event.trailer == 0xEDABC01000000000
    words = m.output_words(event)
    assert len(words) == 4 * (16 + 2)
    assert words[:4] == [0xEBAB, 0xC010, 0x4000, 0x0000]
    assert words[-4:] == [0xEDAB, 0xC010, 0x0000, 0x0000]
    assert words[4 + 15 * 4] == 0xF400


def test_aborted_event():
    event = m.aborted_event(77)
    assert m.output_words(event) == [0xEB04, 0xD000, 0x2000, 0, 0xED04, 0xD000, 0, 0]


# event buffer

@pytest.mark.parametrize("free_words, free_descriptors, truncating, decision", [
    (4096, 32, False, "whole"),
    (168, 1, False, "whole"),
    (167, 1, False, "truncate"),
    (4096, 32, True, "truncate"),
    (16, 1, True, "truncate"),
    (15, 32, False, "drop"),
    (4096, 0, False, "drop"),
])
def test_admission(free_words, free_descriptors, truncating, decision):
    assert m.admit(free_words, free_descriptors, truncating) == decision


def test_truncation_hysteresis():
    buffer = m.EventBuffer(descriptors=32, trunc_on=100, trunc_off=40, desc_min=0)
    slots = [complete_slot(channels=[m.channel_word(1, 2, 3, True, True)] * m.CHANNELS)] * 8
    first = buffer.take(0, slots, keep_all())
    assert first.length > 100 and buffer.truncating
    second = buffer.take(1, slots, keep_all())
    assert second.flags & m.FLAG_TRUNCATED and second.length == 16
    buffer.send()
    assert buffer.occupancy == 16 and not buffer.truncating
    assert buffer.take(2, slots, keep_all()).flags == 0
    assert (buffer.events, buffer.truncated, buffer.dropped) == (3, 1, 0)


def test_truncation_ends_below_both_thresholds():
    buffer = m.EventBuffer(descriptors=32, trunc_on=100, trunc_off=4096, desc_min=0)
    slots = [complete_slot(channels=[m.channel_word(1, 2, 3, True, True)] * m.CHANNELS)] * 8
    first = buffer.take(0, slots, keep_all())
    assert first.length > 100 and buffer.truncating
    second = buffer.take(1, slots, keep_all())
    assert second.flags & m.FLAG_TRUNCATED and buffer.truncating
    buffer.send()
    assert buffer.occupancy == 16 and not buffer.truncating
    buffer = m.EventBuffer(descriptors=32, trunc_on=0, trunc_off=1, desc_min=0)
    buffer.take(0, slots, keep_all())
    buffer.send()
    assert buffer.occupancy == 0 and buffer.truncating


def test_descriptor_minimum_holds_truncation():
    buffer = m.EventBuffer(descriptors=3, trunc_on=4000, trunc_off=2000, desc_min=2)
    slots = [LinkSlot(Status.LATE)] * 8
    decisions = []
    for number in range(4):
        event = buffer.take(number, slots, keep_all())
        decisions.append(None if event is None else bool(event.flags & m.FLAG_TRUNCATED))
    assert decisions == [False, False, True, None]
    assert buffer.dropped == 1


# link receiver slots

def aligned_stream(*parts):
    return m.link_stream(4, *parts)


def packet(number, length=m.PACKET_WORDS):
    words = complete_slot(event_number=number).words
    return words[:length]


def test_in_order_packets_complete():
    stream = aligned_stream(2, packet(0), 5, packet(1), 5)
    receiver = m.receive_link([(40, 0), (400, 1)], stream)
    assert [slot.status for slot in receiver.slots] == [Status.COMPLETE, Status.COMPLETE]
    assert receiver.slots[1].words[0] >> 12 & 0xFFF == 1
    assert not receiver.discarded


def test_late_packet_discarded_when_next_slot_is_oldest():
    # slot 10 times out at 30 + 500, and packet 10 starts at 8 * 67 = 536
    stream = aligned_stream(63, packet(10), packet(11), 4)
    receiver = m.receive_link([(30, 10), (400, 11)], stream, link_timeout=500)
    assert [slot.status for slot in receiver.slots] == [Status.LATE, Status.COMPLETE]
    assert [p.event_number for p in receiver.discarded] == [10]
    assert receiver.bad_slots == 1


def test_newer_packet_closes_older_slot_missing():
    stream = aligned_stream(4, packet(11), 4)
    receiver = m.receive_link([(30, 10), (40, 11)], stream)
    assert [slot.status for slot in receiver.slots] == [Status.MISSING, Status.COMPLETE]
    assert receiver.slots[1].words == packet(11)
    assert not receiver.discarded


def test_newer_packet_without_open_slot():
    stream = aligned_stream(4, packet(11), 4)
    receiver = m.receive_link([(30, 10)], stream)
    assert receiver.slots[0].status == Status.MISSING
    assert [p.event_number for p in receiver.discarded] == [11]


def test_packet_without_slot_discarded():
    receiver = m.receive_link([], aligned_stream(4, packet(0), 4))
    assert len(receiver.discarded) == 1


def test_short_packet_at_idle():
    stream = aligned_stream(2, m.short_packet(packet(3), 25), 4)
    receiver = m.receive_link([(40, 3)], stream)
    slot = receiver.slots[0]
    assert slot.status == Status.SHORT and len(slot.words) == 25


def test_number_wraps():
    stream = aligned_stream(4, packet(0), 4)
    receiver = m.receive_link([(30, 4095), (40, 0)], stream)
    assert [slot.status for slot in receiver.slots] == [Status.MISSING, Status.COMPLETE]


@pytest.mark.parametrize("number, status, discarded", [
    (2047, Status.MISSING, 1),
    (2048, Status.LATE, 1),
])
def test_half_range_boundary(number, status, discarded):
    stream = aligned_stream(4, packet(number), 4)
    receiver = m.receive_link([(30, 0)], stream, link_timeout=100)
    assert receiver.slots[0].status == status
    assert len(receiver.discarded) == discarded


def test_unaligned_link():
    receiver = m.receive_link([(0, 0), (100, 1)], m.link_stream(3, [0x12345678] * 20))
    assert [slot.status for slot in receiver.slots] == [Status.UNALIGNED] * 2


def test_alignment_loss_closes_waiting_slot():
    stream = aligned_stream(4, [0x11111111] * 4, 8, packet(0), 4)
    receiver = m.receive_link([(40, 0)], stream)
    assert receiver.slots[0].status == Status.UNALIGNED
    assert receiver.alignment_losses == 1
    assert len(receiver.discarded) == 1


def test_disabled_link():
    receivers = m.match_slots([40], [aligned_stream(2, packet(0), 4)] * 2, link_en=0b01)
    assert receivers[0].slots[0].status == Status.COMPLETE
    assert receivers[1].slots[0].status == Status.DISABLED
    assert not receivers[1].discarded


def test_timeout_boundary():
    # the header is taken at cycle 8 * 10 = 80
    stream = aligned_stream(6, packet(0), 4)
    assert m.receive_link([(30, 0)], stream, link_timeout=50).slots[0].status == Status.COMPLETE
    assert m.receive_link([(30, 0)], stream, link_timeout=49).slots[0].status == Status.LATE


# committed vectors

def read_hex(name):
    return [int(line, 16) for line in (MIXED / name).read_text().split() if not line.startswith("//")]


def test_mixed_vectors_are_current(tmp_path):
    generator = ROOT / "tests" / "cases" / "gen_mixed.py"
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True)
    for name in ("coef.hex", "config.hex", "links.hex", "expect.hex"):
        assert (tmp_path / name).read_text() == (MIXED / name).read_text(), name


def test_mixed_vectors_decode():
    config = read_hex("config.hex")
    events, words = config[5], config[6]
    expect = read_hex("expect.hex")
    links = read_hex("links.hex")
    assert len(read_hex("coef.hex")) == m.COEF_WORDS
    assert len(links) == events * m.LINKS * m.PACKET_WORDS
    assert len(expect) == words

    wide = [(expect[i] << 48) | (expect[i + 1] << 32) | (expect[i + 2] << 16) | expect[i + 3]
            for i in range(0, len(expect), 4)]
    position = 0
    for number in range(events):
        header = wide[position]
        length = (header >> 32) & 0xFFF
        assert header >> 56 == 0xEB and (header >> 44) & 0xFFF == number
        body = wide[position + 1:position + 1 + length]
        trailer = wide[position + 1 + length]
        assert trailer == (0xED << 56) | (number << 44) | (length << 32)

        index = 0
        for link in range(m.LINKS):
            sp0, sp1 = body[index:index + 2]
            count = (sp1 >> 53) & 0x1F
            data = body[index + 2:index + 2 + count]
            assert sp1 >> 61 == link
            assert sp0 & 0xFFFFFFFF == m.crc32_words(data + [sp1])
            assert sp0 >> 32 == links[(number * m.LINKS + link) * m.PACKET_WORDS]
            index += 2 + count
        assert index == length
        position += length + 2
    assert position == len(wide)
