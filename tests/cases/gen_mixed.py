#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import dcc_model as m

SEED = 1
EVENTS = 12
CTRL = 0x1FF
LINK_TIMEOUT = 2048
TRUNC_ON = 0x1FFF
TRUNC_OFF = 2048
DESC_MIN = 0


def random_word(generator, make):
    while True:
        word = make()
        if word != m.LINK_IDLE:
            return word


def make_coefficients(generator):
    return [m.Coefficient(generator.randrange(256), generator.randrange(128), generator.randrange(400))
            for _ in range(m.COEF_WORDS)]


def threshold(coefficient, common_mode, previous):
    return 256 * coefficient.offset + 4 * coefficient.mult * common_mode + coefficient.frac * previous


def near_adc(generator, coefficient, common_mode):
    for _ in range(16):
        previous = generator.randrange(1024)
        adc = threshold(coefficient, common_mode, previous) // 256 + generator.choice((0, 1))
        if adc < 1024:
            return adc, previous
    return None


def edge_adc(generator, coefficient, common_mode):
    # residue 0 leaves a margin of exactly 0 (dropped) and residue 255 a margin of 1 (kept)
    residue = generator.choice((0, 255))
    candidates = [previous for previous in range(1024)
                  if threshold(coefficient, common_mode, previous) % 256 == residue
                  and threshold(coefficient, common_mode, previous) < 1023 * 256]
    if not candidates:
        return None
    previous = generator.choice(candidates)
    adc = (threshold(coefficient, common_mode, previous) + residue % 2) // 256
    return adc, previous


def make_channel(generator, coefficient, common_mode):
    toa = generator.random() < 0.5
    toa_value = generator.randrange(1024)
    kind = generator.random()
    if kind < 0.15:
        return m.channel_word(generator.randrange(1024), generator.randrange(1024), toa_value, True, toa)

    fields = None
    if kind < 0.45:
        fields = near_adc(generator, coefficient, common_mode)
    elif kind < 0.6:
        fields = edge_adc(generator, coefficient, common_mode) or near_adc(generator, coefficient, common_mode)
    adc, previous = fields or (generator.randrange(1024), generator.randrange(1024))
    return m.channel_word(adc, previous, toa_value, False, toa)


def make_event(generator, number, coefficients, short_link, received):
    headers = [m.packet_header(number, generator.randrange(4096)) for _ in range(m.LINKS)]
    modes = [[m.common_mode_word(generator.randrange(20, 160), generator.getrandbits(32)) for _ in range(2)]
             for _ in range(m.LINKS)]

    # the group means must include the short link before thresholds are placed around them
    placeholder = [m.channel_word(0)] * m.CHANNELS
    slots = []
    for link in range(m.LINKS):
        words = m.packet_words(number, 0, modes[link], placeholder)
        status = m.Status.SHORT if link == short_link else m.Status.COMPLETE
        words = m.short_packet(words, received) if link == short_link else words
        slots.append(m.LinkSlot.from_packet(words, status))
    group_modes = m.common_modes(slots, cm_group4=bool(CTRL >> 8 & 1))

    packets = []
    for link in range(m.LINKS):
        channels = []
        for channel in range(m.CHANNELS):
            coefficient = coefficients[m.coefficient_address(link, channel)]
            channels.append(random_word(generator, lambda: make_channel(generator, coefficient, group_modes[link])))
        words = [headers[link]] + modes[link] + channels
        if link == short_link:
            words = m.short_packet(words, received)
        packets.append(words)
    return packets


def check_receivers(packets, short):
    streams = [m.link_stream(8) for _ in range(m.LINKS)]
    triggers = []
    for number, event in enumerate(packets):
        triggers.append((m.WORD_CYCLES * len(streams[0]), number))
        for link in range(m.LINKS):
            streams[link] += m.link_stream(2, event[link], 8)

    receivers = m.match_slots(triggers, streams, LINK_TIMEOUT, CTRL & 0xFF)
    for number, event in enumerate(packets):
        for link, receiver in enumerate(receivers):
            expected = m.Status.SHORT if (number, link) == short[:2] else m.Status.COMPLETE
            slot = receiver.slots[number]
            assert slot.status == expected, (number, link, slot.status)
            assert slot.words == m.LinkSlot.from_packet(event[link], expected).words
    assert not any(receiver.discarded for receiver in receivers)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=HERE / "mixed")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    coefficients = make_coefficients(generator)
    short = (generator.randrange(1, EVENTS - 1), generator.randrange(m.LINKS), generator.randrange(4, 38))

    packets = []
    for number in range(EVENTS):
        short_link = short[1] if number == short[0] else None
        packets.append(make_event(generator, number, coefficients, short_link, short[2]))
    check_receivers(packets, short)

    # every event is taken before any is sent, which is the worst case for the thresholds
    buffer = m.EventBuffer(descriptors=16, trunc_on=TRUNC_ON, trunc_off=TRUNC_OFF, desc_min=DESC_MIN)
    for number, event in enumerate(packets):
        slots = [m.LinkSlot.from_packet(event[link], m.Status.SHORT if (number, link) == short[:2]
                                        else m.Status.COMPLETE) for link in range(m.LINKS)]
        buffer.take(number, slots, coefficients, cm_group4=bool(CTRL >> 8 & 1))
    assert buffer.truncated == 0 and buffer.dropped == 0
    events = list(buffer.stored)
    expect = m.output_words(events)

    config = [CTRL, LINK_TIMEOUT, TRUNC_ON, TRUNC_OFF, DESC_MIN, EVENTS, len(expect), 0]
    links = [word for event in packets for words in event for word in words]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "coef.hex").write_text(hex_lines([c.word() for c in coefficients], 8))
    (arguments.out / "config.hex").write_text(hex_lines(config, 8))
    (arguments.out / "links.hex").write_text(hex_lines(links, 8))
    (arguments.out / "expect.hex").write_text(hex_lines(expect, 4))

    kept = sum(bin(kept_map).count("1") for event in events for kept_map in event_maps(event))
    print(f"{EVENTS} events, {len(expect)} output words, {kept} of {EVENTS * m.COEF_WORDS} channels kept, "
          f"short packet in event {short[0]} link {short[1]} after {short[2]} words")


def event_maps(event):
    index = 0
    while index < len(event.body):
        sp1 = event.body[index + 1]
        yield sp1 & ((1 << 37) - 1)
        index += 2 + (sp1 >> 53 & 0x1F)


if __name__ == "__main__":
    main()
