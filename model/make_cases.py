import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bipred_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'

FRAME_LATENCY = model.NODE_CYCLES * model.RING_NODES
QUIET_MARGIN = 40
END_MARGIN = 30
WATCHDOG_MARGIN = 500
WORKLOAD_GROUPS = 50
FIRST_FRAME = 30
LANE_PAIRS = (0x24, 0x81, 0x42, 0x18)
HELD_STALL = 1600
HELD_OUTPUT = (2800, 3300)
WIDE_STEPS = (1792, 1600)
# The last sample position, offset + 7 * step, ends one below a whole sample with offset 0 and exactly on one with
# offset 1023, so a stuck bit of either operand changes a footprint's size.
SIZE_EDGES = ((0, 585), (1023, 439), (0, 1609), (1023, 1463))
STEPS = (128, 192, 256, 384, 512, 640, 768, 896, 1024, 1152, 1280, 1536, 1792, 2048)
# chroma at 1:8 with an offset below 128 gives a 4x4 footprint, one burst
TINY_STEP = 128
TINY_OFFSETS = 128
QUEUED_BLOCKS = 16
BURST_HOLD = 200
TOP = 0
LANE_HOPS = tuple(range(1, model.LANES + 1))
FRAME_SPACING = 16
STEADY_MARGIN = 80
POWER_UP_RING_CYCLES = 4
POWER_UP_MARGIN = 30
POWER_UP_BLOCKS = 16
# offer_reset: pause before the descriptors that meet the reset, reset length, and cycles that the links drive into it
OFFER_PAUSE = 30
OFFER_RESET = 6
OFFER_HOLD = 4

# points that the specification leaves open; a run whose outcome changes under any of them is rejected
OPEN_READINGS = (
    model.Reading(request_stages=3),
    model.Reading(request_stages=5),
    model.Reading(core_stages=3),
    model.Reading(ignore_keeps_bytes=True),
    model.Reading(discard_sets_error=False),
)


# clk cycle in which the node at this hop passes a frame's access to its core side
def request_cycle(ring_cycle, hop):
    return 10 * (ring_cycle + model.NODE_CYCLES * hop) + 24


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.phases = [model.Phase()]
        self.resets = []
        self.holds = []
        self.stalls = []
        self.ring_resets = []
        self.frames = []
        self.blocks = {}
        self.next_tag = 1
        self.spare = False
        self.resume_cycle = None

    def samples(self, count):
        return [self.random.randrange(1024) for _ in range(count)]

    def offsets(self):
        return (self.random.randrange(1024), self.random.randrange(1024))

    def add(self, chroma=0, bcw=None, step_x=(1024, 1024), step_y=(1024, 1024), offset_x=None, offset_y=None,
            footprints=None, desc_gap=1, burst_gap=1, burst_gaps=None, reserved=0, wrong_last=(), bursts=True):
        if self.resume_cycle is not None:
            desc_gap, burst_gap = self.gaps_to(self.resume_cycle)
            self.resume_cycle = None
        tag = self.next_tag
        self.next_tag += 1
        if bcw is None:
            bcw = self.random.randrange(5)
        offset_x = offset_x or self.offsets()
        offset_y = offset_y or self.offsets()
        raw = model.encode_descriptor(tag, chroma, bcw, step_x, step_y, offset_x, offset_y, reserved)
        descriptor = model.Descriptor(raw)
        sizes = [descriptor.widths[r] * descriptor.heights[r] for r in (0, 1)]
        if footprints is None:
            footprints = [self.samples(size) for size in sizes]
        elif callable(footprints):
            footprints = footprints(descriptor)
        phase = self.phases[-1]
        phase.descriptors.append((desc_gap, raw))
        if not bursts:
            return tag
        if not descriptor.malformed:
            self.blocks[tag] = (descriptor, footprints)

        # bursts, alternating while both references have some left
        streams = []
        for reference in (0, 1):
            count = model.word_count(descriptor.widths[reference], descriptor.heights[reference])
            padding = count * model.WORD_SAMPLES - sizes[reference]
            filler = self.samples(padding) if self.spare else [0] * padding
            spare = [self.random.randrange(256) for _ in range(count)] if self.spare else None
            words = model.pack_words(list(footprints[reference]) + filler, spare)
            unused = self.random.getrandbits(128) if self.spare else 0
            streams.append(model.pack_bursts(words, unused))
        order = []
        for index in range(max(len(stream) for stream in streams)):
            for reference in (0, 1):
                if index < len(streams[reference]):
                    order.append((reference, index))
        for position, (reference, index) in enumerate(order):
            last = int(index == len(streams[reference]) - 1)
            if (reference, index) in wrong_last:
                last ^= 1
            gap = burst_gap if position == 0 else 1
            if burst_gaps is not None and position > 0:
                gap = burst_gaps()
            phase.bursts.append((gap, reference, last, streams[reference][index]))
        return tag

    def probe(self):
        return model.simulate(self.stimulus())

    def gaps_to(self, cycle):
        result = self.probe()
        gaps = []
        for cycles in (result.descriptor_cycles[-1], result.burst_cycles[-1]):
            done = [value for value in cycles if value is not None]
            assert len(done) == len(cycles), f'{self.name}: records left before a pause'
            gaps.append(cycle - max(done))
        assert gaps[0] >= 1
        return gaps[0], max(gaps[1], 1)

    def resume(self, cycle):
        self.resume_cycle = cycle

    def quiet_ring_cycle(self, earliest=0, hop=0):
        result = self.probe()
        last = 0
        previous = None
        for cycle in sorted(result.ready_log):
            entry = result.ready_log[cycle]
            if entry[4] or (previous is not None and entry[5] != previous):
                last = cycle
            previous = entry[5]
        ring_cycle = max([earliest, FIRST_FRAME] + [start + 16 for start, _ in self.frames])
        while request_cycle(ring_cycle, hop) <= last + QUIET_MARGIN:
            ring_cycle += 1
        return ring_cycle

    def idle_ring_cycle(self, hop=0):
        result = self.probe()
        ring_cycle = max([start + 16 for start, _ in self.frames] + [FIRST_FRAME])
        while request_cycle(ring_cycle, hop) <= result.end_cycle + QUIET_MARGIN:
            ring_cycle += 1
        return ring_cycle

    # reads of one register in every lane once the unit is idle, one frame after another
    def sweep(self, address, hops=LANE_HOPS):
        ring_cycle = self.idle_ring_cycle(hops[0])
        for hop in hops:
            self.read(ring_cycle, hop, address)
            ring_cycle += FRAME_SPACING
        return ring_cycle

    # a read timed into a stretch in which the lane's registers hold still at a value other than 0, such as a held lane
    def steady_read(self, earliest, hop, address):
        result = self.probe()
        lane = hop - 1
        ring_cycle = max([earliest, FIRST_FRAME] + [start + FRAME_SPACING for start, _ in self.frames])
        while True:
            centre = request_cycle(ring_cycle, hop)
            window = range(centre - STEADY_MARGIN, centre + STEADY_MARGIN)
            assert centre + STEADY_MARGIN < result.end_cycle, f'{self.name}: no steady stretch for hop {hop}'
            values = {result.lane_log[n][lane] for n in window}
            if len(values) == 1 and values.pop()[address] != 0:
                self.read(ring_cycle, hop, address)
                return ring_cycle
            ring_cycle += 1

    # hold: cycles from the reset's start for which both links go on driving the phase that the reset cuts
    def core_reset(self, cycle, length, hold=0):
        self.resets.append((cycle, length))
        self.holds.append(hold)
        self.phases.append(model.Phase())

    def stall(self, cycle, length):
        self.stalls.append((cycle, length))

    def ring_reset(self, ring_cycle, length):
        self.ring_resets.append((ring_cycle, length))

    # both resets together, once the unit and the ring are idle
    def power_up(self):
        result = self.probe()
        ring_cycle = max([start + FRAME_LATENCY + 8 + FRAME_SPACING for start, _ in self.frames] + [FIRST_FRAME])
        while 10 * ring_cycle - POWER_UP_MARGIN <= result.end_cycle + QUIET_MARGIN:
            ring_cycle += 1
        self.ring_reset(ring_cycle, POWER_UP_RING_CYCLES)
        self.core_reset(10 * ring_cycle - POWER_UP_MARGIN, 10 * POWER_UP_RING_CYCLES + 2 * POWER_UP_MARGIN)
        return ring_cycle + POWER_UP_RING_CYCLES

    def read(self, ring_cycle, hop, address):
        self.frames.append((ring_cycle, (0x80 | hop, address, 0, 0, 0, 0, 0, 0)))

    def write(self, ring_cycle, hop, address, data):
        self.frames.append((ring_cycle, (0xC0 | hop, address, data, 0, 0, 0, 0, 0)))

    def stimulus(self):
        return model.Stimulus(self.phases, self.resets, self.stalls, self.ring_resets, sorted(self.frames), self.holds)


# expected records

def expected_records(case, result):
    rows = [(cycle, tag, data) for cycle, tag, data in result.rows]
    seen = {}
    for cycle, tag, data in rows:
        seen.setdefault(tag >> 3, []).append(cycle)
    transfers = {}
    for phase, records in enumerate(case.phases):
        for index, (gap, raw) in enumerate(records.descriptors):
            cycle = result.descriptor_cycles[phase][index]
            if cycle is not None:
                transfers[raw & 0x1FFF] = cycle
    counts = []
    for tag, cycles in seen.items():
        if len(cycles) == 8:
            counts.append((tag << 3, max(cycles) - transfers[tag]))
    frames = []
    for start, frame in sorted(case.frames):
        returned = tuple(result.ring_out.get(start + FRAME_LATENCY + offset, 0) for offset in range(8))
        if returned[0] & 0x80:
            frames.append((start + FRAME_LATENCY, returned))
    return dict(rows=rows, counts=sorted(counts), frames=frames)


def check(case, result, records):
    # samples against the direct calculation
    for cycle, tag, data in records['rows']:
        descriptor, footprints = case.blocks[tag >> 3]
        predicted = model.predict(descriptor, footprints)
        assert model.pack_row(predicted[tag & 7]) == data, f'{case.name}: row {tag:#x} at {cycle}'

    # every sub-block complete unless a core reset cut it
    finished = {tag >> 3 for tag, _ in records['counts']}
    if not case.resets:
        assert finished == set(case.blocks), f'{case.name}: sub-blocks missing'

    # transfers at a reset boundary must not depend on when the bench stops driving
    for cycle, link in result.ambiguities:
        column = 0 if link == 'desc' else 1
        for offset in (0, 1):
            assert result.ready_log[cycle + offset][column] == 0, f'{case.name}: {link} ready at reset {cycle}'

    # nothing on ring_out outside returned frames
    covered = set()
    for start, frame in records['frames']:
        covered.update(range(start, start + 8))
    stray = sorted(cycle for cycle in result.ring_out if cycle not in covered)
    assert not stray, f'{case.name}: ring bytes outside frames at {stray[:4]}'

    # lane registers steady around their reads
    for cycle, lane, (write, address, data) in result.unit.lane_accesses:
        values = {result.lane_log[n][lane] for n in range(cycle - QUIET_MARGIN, cycle + QUIET_MARGIN)}
        assert len(values) == 1, f'{case.name}: lane {lane} read at {cycle} while its registers change'

    # top register accesses away from events that they could race
    for cycle, (write, address, data) in result.accesses:
        window = range(cycle - QUIET_MARGIN, cycle + QUIET_MARGIN)
        if write and address == 0x00:
            assert not any(result.ready_log[n][4] for n in window), f'{case.name}: mask write at {cycle} near dispatch'
        if address == 0x01:
            before = {result.ready_log[n][5] for n in range(cycle - QUIET_MARGIN, cycle + 1)}
            after = {result.ready_log[n][5] for n in range(cycle + 1, cycle + QUIET_MARGIN)}
            assert len(before) == 1 and len(after) == 1, f'{case.name}: status access at {cycle} near a status change'


def run(case, readings=OPEN_READINGS):
    stimulus = case.stimulus()
    result = model.simulate(stimulus)
    records = expected_records(case, result)
    check(case, result, records)
    for reading in readings:
        other = model.simulate(stimulus, reading)
        assert expected_records(case, other) == records, f'{case.name}: outcome depends on {reading}'
    return result, records


def ring_end_cycle(ring_cycle):
    return 10 * (ring_cycle + 8) - 18


def write_case(case, result, records):
    last = [result.end_cycle]
    last += [cycle for cycle, _, _ in records['rows']]
    last += [ring_end_cycle(start) for start, _ in records['frames']]
    end = max(last) + END_MARGIN
    lines = ['# generated by model/make_cases.py', f'# run {case.name}, seed {case.seed}']
    lines.append(f'L {end + WATCHDOG_MARGIN}')
    for cycle, length in case.stalls:
        lines.append(f'S {cycle} {length}')
    for ring_cycle, length in case.ring_resets:
        lines.append(f'G {ring_cycle} {length}')
    for ring_cycle, frame in sorted(case.frames):
        lines.append(f'F {ring_cycle} ' + ' '.join(f'{byte:02x}' for byte in frame))

    # stimulus by phase, in the order of transfer
    for phase, records_of_phase in enumerate(case.phases):
        if phase > 0:
            cycle, length = case.resets[phase - 1]
            hold = case.holds[phase - 1]
            lines.append(f'R {cycle} {length}' + (f' {hold}' if hold else ''))
            lines.append('P')
        ordered = []
        for index, (gap, raw) in enumerate(records_of_phase.descriptors):
            cycle = result.descriptor_cycles[phase][index]
            # the file counts a gap from the cycle after the previous transfer
            written = gap if index == 0 else gap - 1
            ordered.append((cycle is None, cycle or 0, 0, index, f'D {written} {raw:032x}'))
        for index, (gap, reference, last_flag, data) in enumerate(records_of_phase.bursts):
            cycle = result.burst_cycles[phase][index]
            written = gap if index == 0 else gap - 1
            ordered.append((cycle is None, cycle or 0, 1, index, f'B {written} {reference} {last_flag} {data:064x}'))
        lines.extend(entry[4] for entry in sorted(ordered))

    # expected records
    for cycle, tag, data in records['rows']:
        lines.append(f'O {cycle} {tag:04x} {data:020x}')
    for tag, cycles in records['counts']:
        lines.append(f'K {tag:04x} {cycles}')
    for ring_cycle, frame in records['frames']:
        lines.append(f'Q {ring_cycle} ' + ' '.join(f'{byte:02x}' for byte in frame))
    lines.append(f'E {end}')
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / f'{case.name}.txt').write_text('\n'.join(lines) + '\n')
    return end


# patterns for the edges run

def half_sample_block(taps, inverse):
    pattern = {}
    for k, vertical_tap in enumerate(taps):
        for l, horizontal_tap in enumerate(taps):
            positive = (vertical_tap > 0) == (horizontal_tap > 0)
            pattern[(k, l)] = model.SAMPLE_MAX if positive != inverse else 0
    return pattern


def with_pattern(case, descriptor, reference, pattern, row, column):
    width = descriptor.widths[reference]
    samples = case.samples(width * descriptor.heights[reference])
    for (k, l), value in pattern.items():
        samples[(row + k) * width + column + l] = value
    return samples


def pattern_footprints(case, first, second):
    def build(descriptor):
        return [first(descriptor, 0), second(descriptor, 1)]
    return build


# runs

def smoke():
    case = Case('smoke', 1)
    for index, chroma in enumerate((0, 0, 1, 0, 0, 1, 0, 1, 0, 0)):
        first = index == 0
        case.add(chroma, desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    return case


def workload():
    case = Case('workload', 2)
    for _ in range(WORKLOAD_GROUPS):
        for chroma in (0, 0, 0, 0, 1, 1):
            first = not case.phases[0].descriptors
            case.add(chroma, desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    return case


def masked_start(case, mask, ring_cycle=FIRST_FRAME):
    case.write(ring_cycle, TOP, 0x00, mask)
    return request_cycle(ring_cycle, TOP) + QUIET_MARGIN + 10


# a lane mask write in a pause of the descriptor link, so that no dispatch meets it
def switch_lanes(case, mask):
    ring_cycle = case.quiet_ring_cycle()
    case.write(ring_cycle, TOP, 0x00, mask)
    case.resume(request_cycle(ring_cycle, TOP) + QUIET_MARGIN + 10)


def scaling():
    case = Case('scaling', 3)
    start = masked_start(case, LANE_PAIRS[0])
    count = len(STEPS)
    specials = (((128, 128), (128, 128)), ((2048, 2048), (2048, 2048)), ((2048, 128), (128, 2048)),
                ((128, 2048), (2048, 128)))
    plan = []
    for index in range(2 * count):
        step_x = (STEPS[index % count], STEPS[(3 * index + 7) % count])
        step_y = (STEPS[(5 * index + 3) % count], STEPS[(9 * index + 1) % count])
        plan.append((step_x, step_y))
    plan[1:1] = specials
    for _ in range(4):
        plan.append(((case.random.randint(128, 2048), case.random.randint(128, 2048)),
                     (case.random.randint(128, 2048), case.random.randint(128, 2048))))
    # two lanes at a time keep the sub-blocks back to back, and every lane takes its turn
    group = -(-len(plan) // len(LANE_PAIRS))
    for index, (step_x, step_y) in enumerate(plan):
        first = index == 0
        if index > 0 and index % group == 0:
            switch_lanes(case, LANE_PAIRS[index // group])
        chroma = int(index % 4 == 3)
        case.add(chroma, step_x=step_x, step_y=step_y, desc_gap=start if first else 1,
                 burst_gap=start if first else 1)
    case.sweep(0x01)
    return case


def edges():
    case = Case('edges', 4)
    luma = model.LUMA_TAPS[8]
    chroma_taps = model.CHROMA_TAPS[8]
    half = (512, 512)
    blocks = []

    def pattern(taps, inverse, row=0, column=0):
        block = half_sample_block(taps, inverse)
        return lambda descriptor, reference: with_pattern(case, descriptor, reference, block, row, column)

    def constant(value):
        return lambda descriptor, reference: [value] * (descriptor.widths[reference] * descriptor.heights[reference])

    def stripes(vertical):
        def build(descriptor, reference):
            width = descriptor.widths[reference]
            samples = []
            for y in range(descriptor.heights[reference]):
                for x in range(width):
                    place = y if vertical else x
                    samples.append(model.SAMPLE_MAX if place % 8 in (3, 4) else 0)
            return samples
        return build

    def full_range(descriptor, reference):
        size = descriptor.widths[reference] * descriptor.heights[reference]
        return [case.random.choice((0, 1, 1022, 1023)) for _ in range(size)]

    # the half-sample pattern and its inverse on both references, every weight
    for bcw in range(5):
        blocks.append(dict(bcw=bcw, first=pattern(luma, False), second=pattern(luma, True)))
        blocks.append(dict(bcw=bcw, first=pattern(luma, True), second=pattern(luma, False)))
    blocks.append(dict(bcw=1, first=pattern(luma, False, 3, 5), second=pattern(luma, False, 7, 7)))
    blocks.append(dict(bcw=2, first=pattern(luma, True, 7, 0), second=pattern(luma, True, 0, 7)))
    blocks.append(dict(bcw=3, first=pattern(luma, False), second=pattern(luma, False), step=(2048, 2048)))
    blocks.append(dict(bcw=4, first=pattern(luma, True), second=pattern(luma, True), step=(2048, 2048)))

    # sharp edges and flat extremes
    blocks.append(dict(bcw=0, first=stripes(False), second=stripes(True)))
    blocks.append(dict(bcw=3, first=constant(1023), second=constant(1023)))
    blocks.append(dict(bcw=4, first=constant(0), second=constant(1023)))
    blocks.append(dict(bcw=3, first=constant(1023), second=constant(0)))

    # chroma at its half-sample phase
    for bcw in (0, 3, 4):
        blocks.append(dict(bcw=bcw, chroma=1, first=pattern(chroma_taps, False), second=pattern(chroma_taps, True)))
        blocks.append(dict(bcw=bcw, chroma=1, first=pattern(chroma_taps, True), second=pattern(chroma_taps, False)))

    # full-range samples at random phases and steps
    for index in range(6):
        steps = tuple(case.random.choice(STEPS) for _ in range(4))
        blocks.append(dict(bcw=case.random.randrange(5), chroma=index % 2, first=full_range, second=full_range,
                           step=steps[:2], step_y=steps[2:], offset=None))

    for index, spec in enumerate(blocks):
        first = index == 0
        step = spec.get('step', (1024, 1024))
        offset = spec.get('offset', half)
        case.add(spec.get('chroma', 0), bcw=spec['bcw'], step_x=step, step_y=spec.get('step_y', step),
                 offset_x=offset, offset_y=offset,
                 footprints=pattern_footprints(case, spec['first'], spec['second']),
                 desc_gap=0 if first else 1, burst_gap=0 if first else 1)

    # footprint sizes at the edge of their formula, eight of each spread over the lanes
    for index, (offset, step) in enumerate(SIZE_EDGES):
        for _ in range(model.LANES):
            case.add(index % 2, step_x=(step, step), step_y=(step, step), offset_x=(offset, offset),
                     offset_y=(offset, offset))
    return case


def tiny_block(case):
    offsets = [tuple(case.random.randrange(TINY_OFFSETS) for _ in range(2)) for _ in range(2)]
    return dict(chroma=1, step_x=(TINY_STEP, TINY_STEP), step_y=(TINY_STEP, TINY_STEP), offset_x=offsets[0],
                offset_y=offsets[1])


def stalls():
    case = Case('stalls', 5)
    case.spare = True

    # The burst link is held back until the route queues and the descriptor queue are full. Sub-blocks of two bursts
    # then free a route entry every three cycles, so a pop meets a push with three descriptors queued.
    for index in range(QUEUED_BLOCKS):
        first = index == 0
        case.add(desc_gap=0 if first else 1, burst_gap=BURST_HOLD if first else 1, **tiny_block(case))
    observed = []

    def inspect(unit):
        observed.append((len(unit.desc_in.queue), unit.desc_in.decode is not None))

    model.simulate(case.stimulus(), probes={cycle: inspect for cycle in range(2 * BURST_HOLD)})
    meets = [n for n in range(len(observed) - 1) if observed[n] == (3, True) and observed[n + 1][0] == 3]
    assert meets, 'stalls: no pop meets a push with three descriptors queued'

    for index in range(48):
        chroma = int(case.random.random() < 0.33)
        if case.random.random() < 0.7:
            step_x = step_y = (1024, 1024)
        else:
            step_x = (case.random.choice(STEPS), case.random.choice(STEPS))
            step_y = (case.random.choice(STEPS), case.random.choice(STEPS))
        case.add(chroma, step_x=step_x, step_y=step_y, desc_gap=case.random.randint(1, 30),
                 burst_gap=case.random.randint(1, 12),
                 burst_gaps=lambda: 1 if case.random.random() < 0.7 else case.random.randint(2, 12))
    cycle = 60
    while cycle < 2300:
        length = case.random.randint(1, 70)
        case.stall(cycle, length)
        cycle += length + case.random.randint(5, 80)
    return case


def outhold():
    case = Case('outhold', 6)
    for group in range(14):
        for chroma in (0, 0, 0, 0, 1, 1):
            first = not case.phases[0].descriptors
            # wide luma rows in the later groups span three words
            step_x = WIDE_STEPS if group >= 7 and not chroma else (1024, 1024)
            case.add(chroma, step_x=step_x, desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    held = 1150
    for cycle, length in ((250, 300), (800, 150), (held, HELD_STALL)):
        case.stall(cycle, length)

    # out_ready 1 one cycle in four, so every lane holds and resumes many times
    for cycle in range(HELD_OUTPUT[0], HELD_OUTPUT[1], 4):
        case.stall(cycle, 3)
    for cycle, length in ((3400, 40), (3460, 40), (3600, 250)):
        case.stall(cycle, length)

    # lane_status of every lane while the long stall holds it, then the completed counts
    ring_cycle = held // 10
    for hop in LANE_HOPS:
        ring_cycle = case.steady_read(ring_cycle, hop, 0x00)
    case.sweep(0x01)
    return case


def core_reset():
    case = Case('core_reset', 7)
    for index in range(24):
        first = index == 0
        case.add((0, 0, 0, 0, 1, 1)[index % 6], desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    case.stall(150, 900)

    # reset two cycles after the last burst is taken, so write credits are still out
    probe = model.simulate(model.Stimulus(case.phases, stalls=case.stalls), quiet_cycles=50)
    last_burst = max(probe.burst_cycles[0])
    reset_cycle = last_burst + 2
    case.core_reset(reset_cycle, 6)
    for index in range(16):
        first = index == 0
        case.add((0, 0, 0, 0, 1, 1)[index % 6], desc_gap=0 if first else 1, burst_gap=0 if first else 1)

    observed = {}

    def inspect(unit):
        observed['credits'] = min(value for pair in unit.dispatch.credits for value in pair)
        observed['lane_credits'] = min(lane.output.credits for lane in unit.lanes)
        observed['held'] = sum(1 for lane in unit.lanes if lane.sequencer.hold)

    model.simulate(case.stimulus(), probes={reset_cycle + 1: inspect})
    assert observed['credits'] < model.WRITE_BUFFER_BURSTS and observed['lane_credits'] == 0 and observed['held'], \
        f'core_reset: reset does not meet held output and outstanding credits {observed}'

    # once the unit is idle, a second reset into which both links go on driving
    case.resume(case.probe().end_cycle + QUIET_MARGIN)
    offer_reset(case)
    return case


# Both links go on driving through the first cycles of a core reset. The reset starts two cycles before a cycle in
# which, without it, both links would complete a transfer, so that each link offers a transfer in the internal
# reset's first cycle, c+2, and the bench sees whether it is accepted. A phase of eight sub-blocks follows it.
def offer_reset(case):
    phase = len(case.phases) - 1
    for index in range(12):
        case.add((0, 0, 1, 0, 1, 0)[index % 6], desc_gap=OFFER_PAUSE if index == 6 else 1, burst_gap=1)
    probe = case.probe()
    descriptors = set(probe.descriptor_cycles[phase])
    bursts = set(probe.burst_cycles[phase])
    start = min(descriptors)
    offered = [cycle for cycle in sorted(descriptors & bursts)
               if cycle > start + OFFER_PAUSE and {cycle - 1, cycle - 2} <= descriptors & bursts]
    assert offered, f'{case.name}: no cycle with both links transferring in three cycles running'
    reset_cycle = offered[0] - 2
    case.core_reset(reset_cycle, OFFER_RESET, hold=OFFER_HOLD)
    for index in range(8):
        first = index == 0
        case.add((0, 1, 0, 0)[index % 4], desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    result = case.probe()
    for link, cycles in (('descriptor', result.descriptor_cycles[phase]), ('burst', result.burst_cycles[phase])):
        taken = [cycle for cycle in cycles if cycle is not None and cycle >= reset_cycle]
        assert taken == [reset_cycle, reset_cycle + 1], f'{case.name}: {link} transfers {taken} from the reset'


def ring_core_reset():
    case = Case('ring_core_reset', 8)

    # before the reset
    case.read(30, TOP, 0x00)
    case.write(46, TOP, 0x00, 0xEF)
    case.read(62, TOP, 0x01)
    case.read(78, 5, 0x00)
    start = request_cycle(46, TOP) + QUIET_MARGIN + 20
    for index in range(22):
        first = index == 0
        case.add((0, 0, 1)[index % 3], desc_gap=start if first else case.random.randint(12, 20),
                 burst_gap=start if first else 1)
    case.read(100, TOP, 0x00)

    # a write whose request reaches the core just after the reset acts, then accesses in and across it
    case.core_reset(1100, 500)
    case.write(109, TOP, 0x00, 0x0F)
    case.write(125, TOP, 0x00, 0x00)
    case.read(141, 3, 0x01)
    case.read(157, 1, 0x01)
    case.read(173, TOP, 0x00)
    case.read(189, TOP, 0x01)

    # traffic from the first allowed cycle, a pause for a mask write, more traffic
    for index in range(14):
        first = index == 0
        case.add((0, 0, 1)[index % 3], desc_gap=0 if first else case.random.randint(12, 20),
                 burst_gap=0 if first else 1)
    ring_cycle = case.quiet_ring_cycle(205)
    case.write(ring_cycle, TOP, 0x00, 0xFF)
    case.resume(request_cycle(ring_cycle, TOP) + QUIET_MARGIN + 10)
    for index in range(14):
        case.add((0, 0, 1)[index % 3], desc_gap=case.random.randint(12, 20), burst_gap=1)

    # completed counts since the reset, every lane
    ring_cycle = case.sweep(0x01)

    # addresses with no register read 0x00, and writes to them or to a lane change nothing
    for hop, address, data in ((TOP, 0x05, 0xAA), (TOP, 0x05, None), (TOP, 0x00, None), (2, 0x01, 0x55),
                               (2, 0x01, None), (6, 0x03, None)):
        if data is None:
            case.read(ring_cycle, hop, address)
        else:
            case.write(ring_cycle, hop, address, data)
        ring_cycle += FRAME_SPACING
    return case


def ring_reset():
    case = Case('ring_reset', 9)
    start = masked_start(case, 0xBF)
    for index in range(80):
        first = index == 0
        case.add((0, 0, 1)[index % 3], desc_gap=start if first else case.random.randint(22, 36),
                 burst_gap=start if first else 1)

    # frames in each of the first three ring cycles after a ring reset, each followed by a read
    for reset_start, offset, data in ((70, 0, 0x80), (140, 1, 0x01), (210, 2, 0x00)):
        length = 4
        case.ring_reset(reset_start, length)
        release = reset_start + length
        case.write(release + offset, TOP, 0x00, data)
        case.read(release + 30, TOP, 0x00)
    case.read(262, 12, 0x00)
    case.read(278, TOP, 0x01)
    case.sweep(0x01)

    # power-up with lane 6 masked: lane_mask reads 0xFF after it, and lane 6 takes traffic again
    ring_cycle = case.power_up()
    for index in range(POWER_UP_BLOCKS):
        first = index == 0
        case.add((0, 0, 1)[index % 3], desc_gap=0 if first else 1, burst_gap=0 if first else 1)
    case.read(ring_cycle + 20, TOP, 0x00)
    return case


def mask():
    case = Case('mask', 10)
    kinds = (0, 0, 0, 0, 1, 1)
    for index in range(24):
        first = index == 0
        case.add(kinds[index % 6], desc_gap=0 if first else 1, burst_gap=0 if first else 1)

    # each change lands while earlier sub-blocks are still in their lanes
    for value, count in ((0x0F, 20), (0x20, 6), (0xFF, 16)):
        ring_cycle = case.quiet_ring_cycle()
        case.write(ring_cycle, TOP, 0x00, value)
        case.read(ring_cycle + 16, TOP, 0x00)
        case.resume(request_cycle(ring_cycle, TOP) + QUIET_MARGIN + 10)
        for index in range(count):
            case.add(kinds[index % 6])

    # descriptors with no bursts stay in their slots, which lane_status shows, up to the route queues' eight
    ring_cycle = case.idle_ring_cycle()
    case.write(ring_cycle, TOP, 0x00, 0x10)
    case.resume(request_cycle(ring_cycle, TOP) + QUIET_MARGIN + 10)
    for index in range(model.SLOTS):
        case.add(0, bursts=False)
    switch_lanes(case, 0x0B)
    for index in range(model.ROUTE_ENTRIES - model.SLOTS):
        case.add(index % 2, bursts=False)
    case.sweep(0x00)
    case.sweep(0x01)
    return case


def malformed():
    case = Case('malformed', 11)
    first_segment = (
        dict(),
        dict(bcw=5),
        dict(),
        dict(step_x=(127, 1024)),
        dict(step_y=(1024, 2049)),
        dict(wrong_last=((0, 2),)),
        dict(reserved=1 << 17),
        dict(wrong_last=((1, 9),)),
        dict(reserved=1 << 127),
        dict(step_x=(4095, 1024), bcw=7),
        dict(step_x=(1024, 0)),
        dict(),
        dict(chroma=1, reserved=1 << 31),
        dict(chroma=1, reserved=1 << 120),
        dict(chroma=1),
    )
    second_segment = (
        dict(wrong_last=((0, 0),)),
        dict(bcw=6),
        dict(chroma=1, step_x=(2048, 2048), step_y=(2048, 2048)),
    )
    for index, spec in enumerate(first_segment):
        first = index == 0
        case.add(desc_gap=0 if first else 1, burst_gap=0 if first else 1, **spec)

    # read, clear one bit at a time, read again
    ring_cycle = case.quiet_ring_cycle()
    for address, data in ((0x01, None), (0x01, 0x01), (0x01, None), (0x01, 0x02), (0x01, None)):
        if data is None:
            case.read(ring_cycle, TOP, address)
        else:
            case.write(ring_cycle, TOP, address, data)
        ring_cycle += 16
    case.resume(request_cycle(ring_cycle, TOP))
    for spec in second_segment:
        case.add(**spec)
    ring_cycle = case.quiet_ring_cycle()
    case.read(ring_cycle, TOP, 0x01)
    case.write(ring_cycle + 16, TOP, 0x01, 0x03)
    case.read(ring_cycle + 32, TOP, 0x01)
    return case


def portbusy():
    case = Case('portbusy', 12)
    start = masked_start(case, LANE_PAIRS[0])
    big = dict(step_x=(2048, 2048), step_y=(2048, 2048))
    small = dict(step_x=(128, 128), step_y=(128, 128))
    medium = dict(step_x=(1024, 1024), step_y=(1024, 1024))
    plan = ((0, big), (0, big), (0, small), (1, small), (0, small), (1, small), (0, medium), (0, small))
    for index in range(32):
        chroma, steps = plan[index % len(plan)]
        first = index == 0
        # every lane pair in turn
        if index > 0 and index % len(plan) == 0:
            switch_lanes(case, LANE_PAIRS[index // len(plan)])
        case.add(chroma, desc_gap=start if first else 1, burst_gap=start if first else 1, **steps)

    # each lane alone, every slot's burst count falling from ten to one
    for lane in range(model.LANES):
        switch_lanes(case, 1 << lane)
        for index in range(model.SLOTS):
            case.add(0, **medium)
        for index in range(model.SLOTS):
            case.add(**tiny_block(case))
    return case


RUNS = (smoke, workload, scaling, edges, stalls, outhold, core_reset, ring_core_reset, ring_reset, mask,
        malformed, portbusy)


def main(names):
    for builder in RUNS:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        readings = OPEN_READINGS if case.frames or case.ring_resets else ()
        result, records = run(case, readings)
        end = write_case(case, result, records)
        print(f'{case.name}: {len(records["rows"])} rows, {len(records["counts"])} sub-blocks, '
              f'{len(records["frames"])} frames, {end} cycles')


if __name__ == '__main__':
    main(sys.argv[1:])
