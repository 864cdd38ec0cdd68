import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bipred_model as model

UNIT = (1024, 1024)


def half_sample_pattern(inverse):
    taps = model.LUMA_TAPS[8]
    rows = []
    for vertical_tap in taps:
        row = []
        for horizontal_tap in taps:
            positive = (vertical_tap > 0) == (horizontal_tap > 0)
            row.append(model.SAMPLE_MAX if positive != inverse else 0)
        rows.append(row)
    return rows


def two_dimensional(rows):
    filtered = [model.horizontal(row, 0, 8, 0) for row in rows]
    return model.vertical(filtered, 8, 0)


def test_coefficients_sum_to_64():
    for table in (model.LUMA_TAPS, model.CHROMA_TAPS):
        assert len(table) == 16
        assert all(sum(taps) == 64 for taps in table)


def test_horizontal_range():
    highest = 0
    lowest = 0
    for phase in range(16):
        taps = model.LUMA_TAPS[phase]
        positive = [model.SAMPLE_MAX if tap > 0 else 0 for tap in taps]
        negative = [model.SAMPLE_MAX if tap < 0 else 0 for tap in taps]
        highest = max(highest, model.horizontal(positive, 0, phase, 0))
        lowest = min(lowest, model.horizontal(negative, 0, phase, 0))
    assert highest == 22506
    assert lowest == -6138


def test_sharp_edge_overflows_14_bits():
    value = model.horizontal([0, 0, 0, 1023, 1023, 0, 0, 0], 0, 8, 0)
    assert value == 20460
    assert value >= 1 << 13


def test_two_dimensional_pattern():
    assert two_dimensional(half_sample_pattern(False)) == 33247
    assert two_dimensional(half_sample_pattern(True)) == -16880


def test_bcw_average_identity():
    generator = random.Random(5)
    for _ in range(20000):
        first = generator.randint(-16880, 33247)
        second = generator.randint(-16880, 33247)
        average = min(max((first + second + 16) >> 5, 0), model.SAMPLE_MAX)
        assert model.blend(first, second, 0) == average


def test_burst_counts():
    luma = model.Descriptor(model.encode_descriptor(1, 0, 0, UNIT, UNIT, (1023, 0), (0, 1023)))
    chroma = model.Descriptor(model.encode_descriptor(2, 1, 0, UNIT, UNIT, (0, 512), (512, 0)))
    downscaled = model.Descriptor(model.encode_descriptor(3, 0, 0, (2048, 2048), (2048, 2048), (0, 0), (0, 0)))
    assert luma.widths == luma.heights == (15, 15)
    assert luma.bursts == (10, 10)
    assert chroma.widths == chroma.heights == (11, 11)
    assert chroma.bursts == (6, 6)
    assert downscaled.widths == downscaled.heights == (22, 22)
    assert downscaled.bursts == (21, 21)
    assert not any(block.malformed for block in (luma, chroma, downscaled))


def test_malformed_fields():
    good = dict(tag=1, chroma=0, bcw=4, step_x=UNIT, step_y=UNIT, offset_x=(0, 0), offset_y=(0, 0))
    assert not model.Descriptor(model.encode_descriptor(**good)).malformed
    for change in (dict(bcw=5), dict(step_x=(127, 1024)), dict(step_y=(1024, 2049)), dict(reserved=1 << 17),
                   dict(reserved=1 << 120)):
        assert model.Descriptor(model.encode_descriptor(**{**good, **change})).malformed


def lane_schedule(kinds):
    generator = random.Random(7)
    lane = model.Lane(0, model.Reading())
    for _ in range(4):
        lane.resets.core.clock(1)
        lane.resets.crossing.clock(1)
    transfers = []
    for slot_index, chroma in enumerate(kinds):
        raw = model.encode_descriptor(slot_index + 1, chroma, 0, UNIT, UNIT, (100, 900), (300, 700))
        descriptor = model.Descriptor(raw)
        slot = slot_index % model.SLOTS
        transfers.append((slot_index, 0, slot << 5, raw))
        streams = []
        for reference in (0, 1):
            count = model.word_count(descriptor.widths[reference], descriptor.heights[reference])
            samples = [generator.randrange(1024) for _ in range(count * model.WORD_SAMPLES)]
            streams.append(model.pack_bursts(model.pack_words(samples)))
        for index in range(len(streams[0])):
            for reference in (0, 1):
                transfers.append((slot_index, 1 + reference, (slot << 5) | index, streams[reference][index]))

    # a small stand-in for the top: write credits, slot reuse and sample credits
    credits = [model.WRITE_BUFFER_BURSTS, model.WRITE_BUFFER_BURSTS]
    freed = 0
    smp_credit = 0
    sample_cycles = []
    for cycle in range(1500):
        bus = None
        if transfers:
            slot_index, command, address, data = transfers[0]
            reference = command - 1
            if slot_index < model.SLOTS + freed and (command == 0 or credits[reference] > 0):
                bus = (command, address, data)
                transfers.pop(0)
                if command:
                    credits[reference] -= 1
        lane.evaluate(cycle, bus, smp_credit)
        lane.update()
        lane.resets.core.clock(1)
        lane.resets.crossing.clock(1)
        for reference in (0, 1):
            credits[reference] += lane.control.bus_credit[reference]
        freed += lane.control.slot_free
        if lane.output.sample is not None:
            sample_cycles.append(cycle + 1)
        smp_credit = int(len(sample_cycles) % 8 == 0 and lane.output.sample is not None)
    return lane, sample_cycles


def test_start_spacing_and_first_sample():
    kinds = (0, 0, 1, 1, 0)
    lane, sample_cycles = lane_schedule(kinds)
    starts = [sub_block.start_cycle for sub_block in lane.starts]
    assert len(starts) == len(kinds)
    assert [later - earlier for earlier, later in zip(starts, starts[1:])] == [128, 160, 128, 96]
    assert len(sample_cycles) == 64 * len(kinds)
    for index, sub_block in enumerate(lane.starts):
        first_sample = sub_block.start_cycle + (71 if sub_block.chroma == 0 else 39)
        assert sample_cycles[64 * index] == first_sample
    assert sample_cycles == sorted(sample_cycles)


def test_first_push_ten_cycles_after_last_row_read():
    lane, _ = lane_schedule((0, 1))
    for sub_block in lane.starts:
        offset = sub_block.offset
        last_row = offset // 8 - 1
        read = sub_block.start_cycle + 8 * last_row + 4
        first = next(cycle for cycle, number, row, column in lane.pushes if number == sub_block.number)
        assert first + 1 - read == 10


def test_ring_read_of_lane_mask():
    frame = (0x80, 0x00, 0, 0, 0, 0, 0, 0)
    result = model.simulate(model.Stimulus([model.Phase()], frames=[(30, frame)]))
    returned = tuple(result.ring_out.get(48 + offset, 0) for offset in range(8))
    assert returned == (0xA0, 0x00, 0, 0, 0, 0, model.STATUS_DONE, 0xFF)
    assert [cycle for cycle, access in result.accesses] == [10 * 30 + 24]
