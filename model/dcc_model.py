from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

LINKS = 8
CHANNELS = 37
PACKET_WORDS = 40
CHANNEL_BASE = 3
COEF_WORDS = LINKS * CHANNELS

LINK_IDLE = 0x1ACFFC1D
PACKET_MARKER = 0xA5
OUT_IDLE = 0xBCBC
HEADER_MARKER = 0xEB
TRAILER_MARKER = 0xED

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

BUFFER_WORDS = 4096
MIN_EVENT_WORDS = 2 * LINKS
MAX_EVENT_WORDS = LINKS * (2 + 19)
NUMBER_MODULO = 4096
WORD_CYCLES = 8

FLAG_TRUNCATED = 1 << 0
FLAG_ABORTED = 1 << 1
FLAG_INCOMPLETE = 1 << 2


class Status(IntEnum):
    COMPLETE = 0
    SHORT = 1
    LATE = 2
    MISSING = 3
    UNALIGNED = 4
    DISABLED = 5


# crc-32, msb first

def crc32_bits(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 31) ^ bit) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def word_bits(word, width):
    return ((word >> i) & 1 for i in range(width - 1, -1, -1))


def crc32_words(words, width=64, crc=CRC_INIT):
    for word in words:
        crc = crc32_bits(word_bits(word, width), crc)
    return crc


def crc32_bytes(data, crc=CRC_INIT):
    return crc32_words(data, 8, crc)


# coefficients

@dataclass(frozen=True)
class Coefficient:
    frac: int = 0
    mult: int = 0
    offset: int = 0

    @classmethod
    def from_word(cls, word):
        return cls((word >> 24) & 0xFF, (word >> 16) & 0xFF, word & 0xFFF)

    def word(self):
        return (self.frac << 24) | (self.mult << 16) | self.offset


def coefficient_address(link, channel):
    return CHANNELS * link + channel


# link packets

def packet_header(event_number, bunch):
    return (PACKET_MARKER << 24) | ((event_number % NUMBER_MODULO) << 12) | (bunch & 0xFFF)


def common_mode_word(value, other=0):
    return (other & 0xC00FFFFF) | ((value & 0x3FF) << 20)


def channel_word(adc, field_b=0, field_c=0, tot=False, toa=False):
    return (int(tot) << 31) | (int(toa) << 30) | ((adc & 0x3FF) << 20) | ((field_b & 0x3FF) << 10) | (field_c & 0x3FF)


def packet_words(event_number, bunch, common_modes, channels):
    words = [packet_header(event_number, bunch)]
    words += list(common_modes)
    words += list(channels)
    assert len(words) == PACKET_WORDS
    return words


def short_packet(words, received):
    return list(words[:received]) + [LINK_IDLE] * (PACKET_WORDS - received)


@dataclass
class LinkSlot:
    status: Status
    words: list = field(default_factory=list)

    @classmethod
    def from_packet(cls, words, status):
        status = Status(status)
        if status == Status.COMPLETE:
            return cls(status, list(words[:PACKET_WORDS]))
        if status == Status.SHORT:
            received = []
            for word in words[:PACKET_WORDS]:
                if word == LINK_IDLE:
                    break
                received.append(word)
            return cls(status, received)
        return cls(status, [])

    @property
    def carries_data(self):
        return self.status in (Status.COMPLETE, Status.SHORT)

    @property
    def header(self):
        if self.carries_data and self.words:
            return self.words[0]
        return 0

    @property
    def common_mode_valid(self):
        return self.carries_data and len(self.words) >= CHANNEL_BASE

    def common_modes(self):
        return [(self.words[i] >> 20) & 0x3FF for i in (1, 2)]

    def channel(self, channel):
        index = CHANNEL_BASE + channel
        if self.carries_data and index < len(self.words):
            return self.words[index]
        return None


# common mode

def group_links(link, cm_group4):
    size = 4 if cm_group4 else 2
    first = link - link % size
    return range(first, first + size)


def group_common_mode(slots, links):
    values = []
    for link in links:
        if slots[link].common_mode_valid:
            values += slots[link].common_modes()
    if not values:
        return 0
    return sum(values) // len(values)


def common_modes(slots, cm_group4):
    return [group_common_mode(slots, group_links(link, cm_group4)) for link in range(LINKS)]


# zero suppression

def channel_kept(word, coefficient, common_mode):
    if (word >> 31) & 1:
        return True
    adc = (word >> 20) & 0x3FF
    previous = (word >> 10) & 0x3FF
    signal = 256 * adc - coefficient.frac * previous
    threshold = 256 * coefficient.offset + 4 * coefficient.mult * common_mode
    return signal > threshold


def channel_map(slot, coefficients, common_mode):
    kept = 0
    for channel in range(CHANNELS):
        word = slot.channel(channel)
        if word is not None and channel_kept(word, coefficients[channel], common_mode):
            kept |= 1 << channel
    return kept


# packing

def channel_fields(word):
    fields = [((word >> 20) & 0xFFF, 12)]
    if (word >> 31) & 1:
        fields.append(((word >> 10) & 0x3FF, 10))
    if (word >> 30) & 1:
        fields.append((word & 0x3FF, 10))
    return fields


def pack_fields(fields):
    value = 0
    length = 0
    for bits, width in fields:
        value = (value << width) | (bits & ((1 << width) - 1))
        length += width
    count = -(-length // 64)
    value <<= 64 * count - length
    return [(value >> (64 * (count - 1 - i))) & ((1 << 64) - 1) for i in range(count)]


def pack_channels(slot, kept):
    fields = []
    for channel in range(CHANNELS):
        if (kept >> channel) & 1:
            fields += channel_fields(slot.channel(channel))
    return pack_fields(fields)


@dataclass
class SubPacket:
    link: int
    status: Status
    kept: int
    data: list
    header: int
    crc: int

    @property
    def sp0(self):
        return (self.header << 32) | self.crc

    @property
    def sp1(self):
        return (self.link << 61) | (int(self.status) << 58) | (len(self.data) << 53) | self.kept

    def words(self):
        return [self.sp0, self.sp1] + self.data


def pack_link(link, slot, coefficients, common_mode, truncated=False):
    kept = channel_map(slot, coefficients, common_mode)
    data = [] if truncated else pack_channels(slot, kept)
    assert len(data) <= 19
    packet = SubPacket(link, slot.status, kept, data, slot.header, 0)
    packet.crc = crc32_words(data + [packet.sp1])
    return packet


# events

@dataclass
class Event:
    number: int
    flags: int
    body: list

    @property
    def length(self):
        return len(self.body)

    @property
    def header(self):
        return (HEADER_MARKER << 56) | (self.number << 44) | (self.length << 32) | (self.flags << 28)

    @property
    def trailer(self):
        return (TRAILER_MARKER << 56) | (self.number << 44) | (self.length << 32)

    def words(self):
        return [self.header] + self.body + [self.trailer]


def link_coefficients(coefficients, link):
    base = coefficient_address(link, 0)
    return [entry if isinstance(entry, Coefficient) else Coefficient.from_word(entry)
            for entry in coefficients[base:base + CHANNELS]]


def build_subpackets(slots, coefficients, cm_group4, truncated=False):
    modes = common_modes(slots, cm_group4)
    return [pack_link(link, slots[link], link_coefficients(coefficients, link), modes[link], truncated)
            for link in range(LINKS)]


def build_event(number, slots, coefficients, cm_group4=True, truncated=False):
    number %= NUMBER_MODULO
    packets = build_subpackets(slots, coefficients, cm_group4, truncated)
    body = [word for packet in packets for word in packet.words()]
    flags = FLAG_TRUNCATED if truncated else 0
    if any(slot.status != Status.COMPLETE for slot in slots):
        flags |= FLAG_INCOMPLETE
    return Event(number, flags, body)


def aborted_event(number):
    return Event(number % NUMBER_MODULO, FLAG_ABORTED, [])


def output_words(events):
    if isinstance(events, Event):
        events = [events]
    words = []
    for event in events:
        for word in event.words():
            words += [(word >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
    return words


# event buffer admission

def admit(free_words, free_descriptors, truncating):
    if free_descriptors <= 0 or free_words < MIN_EVENT_WORDS:
        return "drop"
    if truncating or free_words < MAX_EVENT_WORDS:
        return "truncate"
    return "whole"


class EventBuffer:
    def __init__(self, descriptors=32, trunc_on=3072, trunc_off=2048, desc_min=4):
        self.descriptors = descriptors
        self.trunc_on = trunc_on
        self.trunc_off = trunc_off
        self.desc_min = desc_min
        self.occupancy = 0
        self.stored = deque()
        self.truncating = False
        self.events = 0
        self.dropped = 0
        self.truncated = 0

    @property
    def free_words(self):
        return BUFFER_WORDS - self.occupancy

    @property
    def free_descriptors(self):
        return self.descriptors - len(self.stored)

    def update(self, allocated=False):
        if allocated and self.occupancy > self.trunc_on:
            self.truncating = True
        elif self.free_descriptors < self.desc_min:
            self.truncating = True
        elif self.occupancy < self.trunc_off and self.occupancy < self.trunc_on:
            self.truncating = False

    def take(self, number, slots, coefficients, cm_group4=True):
        decision = admit(self.free_words, self.free_descriptors, self.truncating)
        if decision == "drop":
            self.dropped += 1
            return None

        truncated = decision == "truncate"
        event = build_event(number, slots, coefficients, cm_group4, truncated)
        self.stored.append(event)
        self.update()
        for _ in event.body:
            self.occupancy += 1
            self.update(allocated=True)
        self.events += 1
        self.truncated += int(truncated)
        return event

    def send(self):
        event = self.stored.popleft()
        self.occupancy -= event.length
        self.update()
        return output_words(event)


# link receiver and slots

@dataclass
class SlotRecord:
    number: int
    trigger_time: int
    deadline: int
    status: Status = None
    words: list = field(default_factory=list)
    closed_at: int = None

    def slot(self):
        return LinkSlot(self.status, list(self.words))


@dataclass
class PacketRecord:
    time: int
    event_number: int
    slot: SlotRecord = None
    words: list = field(default_factory=list)


def number_distance(event_number, trigger_number):
    return (event_number - trigger_number) % NUMBER_MODULO


class LinkReceiver:
    def __init__(self, link_timeout=2048, enabled=True, aligned=False):
        self.link_timeout = link_timeout
        self.enabled = enabled
        self.aligned = aligned
        self.idle_run = 0
        self.miss_run = 0
        self.slots = []
        self.open = deque()
        self.packet = None
        self.packets = []
        self.discarded = []
        self.alignment_losses = 0

    @property
    def bad_slots(self):
        bad = (Status.LATE, Status.MISSING, Status.UNALIGNED)
        return sum(1 for slot in self.slots if slot.status in bad)

    def close(self, slot, status, time, words=()):
        slot.status = status
        slot.words = list(words)
        slot.closed_at = time
        self.open.remove(slot)

    def settle(self, now):
        while self.open:
            oldest = self.open[0]
            if self.packet is not None and self.packet.slot is oldest:
                break
            if not self.aligned:
                self.close(oldest, Status.UNALIGNED, now)
            elif now > oldest.deadline:
                self.close(oldest, Status.LATE, oldest.deadline)
            else:
                break

    def trigger(self, time, number):
        slot = SlotRecord(number % NUMBER_MODULO, time, time + self.link_timeout)
        self.slots.append(slot)
        if not self.enabled:
            slot.status = Status.DISABLED
            slot.closed_at = time
            return

        self.settle(time)
        self.open.append(slot)
        self.settle(time)

    def start_packet(self, time, word):
        event_number = (word >> 12) & 0xFFF
        self.settle(time)

        # a newer packet closes every older slot before it as missing
        target = None
        while self.open:
            oldest = self.open[0]
            distance = number_distance(event_number, oldest.number)
            if distance == 0:
                target = oldest
                break
            if distance >= NUMBER_MODULO // 2:
                break
            self.close(oldest, Status.MISSING, time)
            self.settle(time)

        self.packet = PacketRecord(time, event_number, target, [word])
        self.packets.append(self.packet)
        if target is None:
            self.discarded.append(self.packet)

    def end_packet(self, time, status):
        packet = self.packet
        self.packet = None
        if packet.slot is not None:
            self.close(packet.slot, status, time, packet.words)
        self.settle(time)

    def word(self, time, word):
        self.settle(time)
        if not self.enabled:
            return

        if self.packet is not None:
            if word == LINK_IDLE:
                self.miss_run = 0
                self.end_packet(time, Status.SHORT)
                return
            self.packet.words.append(word)
            if len(self.packet.words) == PACKET_WORDS:
                self.end_packet(time, Status.COMPLETE)
            return

        if not self.aligned:
            self.idle_run = self.idle_run + 1 if word == LINK_IDLE else 0
            if self.idle_run == 4:
                self.aligned = True
                self.miss_run = 0
            return

        if word == LINK_IDLE:
            self.miss_run = 0
        elif (word >> 24) == PACKET_MARKER:
            self.miss_run = 0
            self.start_packet(time, word)
        else:
            self.miss_run += 1
            if self.miss_run == 4:
                self.aligned = False
                self.idle_run = 0
                self.alignment_losses += 1
                self.settle(time)

    def finish(self):
        self.settle(float("inf"))


def link_stream(*parts):
    words = []
    for part in parts:
        if isinstance(part, int):
            words += [LINK_IDLE] * part
        else:
            words += list(part)
    return words


def receive_link(triggers, words, link_timeout=2048, enabled=True, phase=0):
    receiver = LinkReceiver(link_timeout, enabled)
    pending = deque(triggers)
    for index, word in enumerate(words):
        time = WORD_CYCLES * index + phase
        while pending and pending[0][0] <= time:
            receiver.trigger(*pending.popleft())
        receiver.word(time, word)
    while pending:
        receiver.trigger(*pending.popleft())
    receiver.finish()
    return receiver


def match_slots(triggers, streams, link_timeout=2048, link_en=0xFF, phases=None):
    triggers = [entry if isinstance(entry, tuple) else (entry, number)
                for number, entry in enumerate(triggers)]
    phases = phases or [0] * len(streams)
    return [receive_link(triggers, words, link_timeout, bool((link_en >> link) & 1), phases[link])
            for link, words in enumerate(streams)]


def event_slots(receivers, index):
    return [receiver.slots[index].slot() for receiver in receivers]
