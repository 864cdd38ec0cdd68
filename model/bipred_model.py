import dataclasses

LANES = 8
SLOTS = 4
SLOT_WORDS = 64
WINDOW_WORDS = 256
WORD_SAMPLES = 12
SAMPLE_MASK = 0x3FF
SAMPLE_MAX = 1023
WORD_MASK = (1 << 128) - 1
DESCRIPTOR_MASK = (1 << 128) - 1
TRANSPOSE_ROWS = 24
DESCRIPTOR_QUEUE = 4
SKID_ENTRIES = 4
WRITE_BUFFER_BURSTS = 4
ROUTE_ENTRIES = 8
TAG_ENTRIES = 8
REORDER_ROWS = 2
LANE_OUT_SAMPLES = 4
HOLD_SAMPLES = 3
LANE_CREDITS = 24
CREDIT_RETURN = 8
LUMA_OFFSET = 64
CHROMA_OFFSET = 32
VERTICAL_CYCLES = 128
STEP_MIN = 128
STEP_MAX = 2048
BCW_WEIGHTS = (4, 5, 3, 10, -2)
STATUS_DONE = 0x01
STATUS_IN_RESET = 0x02
IGNORED_EDGES = 3
IDLE_BYTES = 8
NODE_CYCLES = 2
RING_NODES = LANES + 1

LUMA_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (-1, 2, -5, 62, 8, -3, 1, 0),
    (-1, 3, -8, 60, 13, -4, 1, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 52, 26, -8, 3, -1),
    (-1, 3, -9, 47, 31, -10, 4, -1),
    (-1, 4, -11, 45, 34, -10, 4, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 4, -10, 34, 45, -11, 4, -1),
    (-1, 4, -10, 31, 47, -9, 3, -1),
    (-1, 3, -8, 26, 52, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
    (0, 1, -4, 13, 60, -8, 3, -1),
    (0, 1, -3, 8, 62, -5, 2, -1),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

CHROMA_TAPS = (
    (0, 64, 0, 0),
    (-2, 62, 4, 0),
    (-2, 58, 10, -2),
    (-4, 56, 14, -2),
    (-4, 54, 16, -2),
    (-6, 52, 20, -2),
    (-6, 46, 28, -4),
    (-4, 42, 30, -4),
    (-4, 36, 36, -4),
    (-4, 30, 42, -4),
    (-4, 28, 46, -6),
    (-2, 20, 52, -6),
    (-2, 16, 54, -4),
    (-2, 14, 56, -4),
    (-2, 10, 58, -2),
    (0, 4, 62, -2),
)


# arithmetic

def tap_count(chroma):
    return 4 if chroma else 8


def coefficients(chroma, phase):
    if chroma:
        return CHROMA_TAPS[phase]
    return LUMA_TAPS[phase]


def position(offset, step, index):
    value = offset + index * step
    return value >> 10, (value >> 6) & 15


def span(offset, step, chroma):
    return ((offset + 7 * step) >> 10) + tap_count(chroma)


def word_count(width, height):
    return (width * height + WORD_SAMPLES - 1) // WORD_SAMPLES


def burst_count(width, height):
    return (word_count(width, height) + 1) // 2


def horizontal(samples, integer, phase, chroma):
    total = 0
    for k, coefficient in enumerate(coefficients(chroma, phase)):
        total += coefficient * samples[integer + k]
    return total >> 2


def vertical(values, phase, chroma):
    total = 0
    for coefficient, value in zip(coefficients(chroma, phase), values):
        total += coefficient * value
    return total >> 6


def weighted_sum(first, second, bcw):
    weight = BCW_WEIGHTS[bcw]
    return (8 - weight) * first + weight * second


def round_clip(total):
    return min(max((total + 64) >> 7, 0), SAMPLE_MAX)


def blend(first, second, bcw):
    return round_clip(weighted_sum(first, second, bcw))


def predict_reference(descriptor, reference, samples):
    width = descriptor.widths[reference]
    chroma = descriptor.chroma
    columns = [position(descriptor.offset_x[reference], descriptor.step_x[reference], c) for c in range(8)]
    rows = [position(descriptor.offset_y[reference], descriptor.step_y[reference], j) for j in range(8)]
    filtered = []
    for y in range(descriptor.heights[reference]):
        line = samples[y * width:(y + 1) * width]
        filtered.append([horizontal(line, integer, phase, chroma) for integer, phase in columns])
    result = []
    for integer, phase in rows:
        values = []
        for c in range(8):
            column = [filtered[integer + k][c] for k in range(tap_count(chroma))]
            values.append(vertical(column, phase, chroma))
        result.append(values)
    return result


def predict(descriptor, footprints):
    first = predict_reference(descriptor, 0, footprints[0])
    second = predict_reference(descriptor, 1, footprints[1])
    return [[blend(first[j][c], second[j][c], descriptor.bcw) for c in range(8)] for j in range(8)]


# descriptor

def encode_descriptor(tag, chroma, bcw, step_x, step_y, offset_x, offset_y, reserved=0):
    raw = tag & 0x1FFF
    raw |= (chroma & 1) << 13
    raw |= (bcw & 7) << 14
    fields = ((32, 12, step_x[0]), (44, 12, step_y[0]), (56, 10, offset_x[0]), (66, 10, offset_y[0]),
              (76, 12, step_x[1]), (88, 12, step_y[1]), (100, 10, offset_x[1]), (110, 10, offset_y[1]))
    for low, bits, value in fields:
        assert 0 <= value < (1 << bits)
        raw |= value << low
    return raw | reserved


RESERVED_BITS = (((1 << 15) - 1) << 17) | (0xFF << 120)


class Descriptor:
    __slots__ = ('raw', 'tag', 'chroma', 'bcw', 'step_x', 'step_y', 'offset_x', 'offset_y', 'reserved',
                 'widths', 'heights', 'bursts', 'malformed')

    def __init__(self, raw):
        def field(low, bits):
            return (raw >> low) & ((1 << bits) - 1)

        self.raw = raw
        self.tag = field(0, 13)
        self.chroma = field(13, 1)
        self.bcw = field(14, 3)
        self.step_x = (field(32, 12), field(76, 12))
        self.step_y = (field(44, 12), field(88, 12))
        self.offset_x = (field(56, 10), field(100, 10))
        self.offset_y = (field(66, 10), field(110, 10))
        self.reserved = raw & RESERVED_BITS
        self.widths = tuple(span(self.offset_x[r], self.step_x[r], self.chroma) for r in (0, 1))
        self.heights = tuple(span(self.offset_y[r], self.step_y[r], self.chroma) for r in (0, 1))
        self.bursts = tuple(burst_count(self.widths[r], self.heights[r]) for r in (0, 1))
        steps = self.step_x + self.step_y
        in_range = all(STEP_MIN <= step <= STEP_MAX for step in steps)
        self.malformed = self.bcw > 4 or not in_range or self.reserved != 0


# footprint packing

def pack_words(samples, spare=None):
    assert len(samples) % WORD_SAMPLES == 0
    words = []
    for index in range(len(samples) // WORD_SAMPLES):
        word = 0
        for position_in_word in range(WORD_SAMPLES):
            sample = samples[index * WORD_SAMPLES + position_in_word]
            assert 0 <= sample <= SAMPLE_MASK
            word |= sample << (10 * position_in_word)
        if spare is not None:
            word |= (spare[index] & 0xFF) << 120
        words.append(word)
    return words


def pack_bursts(words, filler=0):
    bursts = []
    for index in range(0, len(words), 2):
        upper = words[index + 1] if index + 1 < len(words) else filler
        bursts.append(words[index] | (upper << 128))
    return bursts


def unpack_word(word):
    return [(word >> (10 * i)) & SAMPLE_MASK for i in range(WORD_SAMPLES)]


def pack_row(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= sample << (10 * index)
    return value


# open points of the specification, with the model's reading as the default

@dataclasses.dataclass(frozen=True)
class Reading:
    request_stages: int = 2
    core_stages: int = 2
    ignore_keeps_bytes: bool = False
    discard_sets_error: bool = True


# synchronisers

class ResetSync:
    def __init__(self):
        self.hold = (0, 0)
        self.retime = (0, 0)

    @property
    def reset(self):
        return self.retime[1] == 0

    # the reset one cycle ahead, which clears the port ready registers
    @property
    def ahead(self):
        return self.retime[0] == 0

    def clock(self, reset_n):
        if reset_n:
            self.retime = (self.hold[1], self.retime[0])
            self.hold = (1, self.hold[0])
        else:
            self.retime = (0, self.retime[0])
            self.hold = (0, 0)


class LevelResets:
    def __init__(self):
        self.core = ResetSync()
        self.crossing = ResetSync()
        self.ring = ResetSync()


# lane: window and read path

class WindowRam:
    def __init__(self):
        self.memory = [None] * WINDOW_WORDS
        self.reset()

    def reset(self):
        self.port = None
        self.read_data = None

    def evaluate(self, request):
        read_data = None
        write = None
        if self.port is not None:
            address = self.port[1]
            if self.port[0] == 'r':
                data = self.memory[address]
                assert data is not None, 'window word read before it was written'
                read_data = (address, data)
            else:
                write = (address, self.port[2])
        self._next = (request, read_data, write)

    def update(self):
        request, read_data, write = self._next
        if write is not None:
            self.memory[write[0]] = write[1]
        self.port = request
        self.read_data = read_data


class RowAlign:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = ()
        self.filter_input = None

    def evaluate(self, arrival, load):
        words = self.words
        if arrival is not None:
            words = (words + (arrival,))[-3:]
        filter_input = self.filter_input
        if load is not None:
            slot, start, width = load
            lookup = dict(words)
            samples = []
            for index in range(start, start + width):
                address = slot * SLOT_WORDS + index // WORD_SAMPLES
                assert address in lookup, 'row word missing from the word buffer'
                samples.append((lookup[address] >> (10 * (index % WORD_SAMPLES))) & SAMPLE_MASK)
            filter_input = tuple(samples)
        self._next = (words, filter_input)

    def update(self):
        self.words, self.filter_input = self._next


# lane: filters and blend

def widen(statistics, name, value):
    low, high = statistics[name]
    statistics[name] = (min(low, value), max(high, value))


class HorizontalFilter:
    def __init__(self, statistics):
        self.statistics = statistics
        self.reset()

    def reset(self):
        self.products = None
        self.result = None

    def evaluate(self, advancing, select, filter_input):
        if not advancing:
            self._next = (self.products, self.result)
            return None
        products = None
        if select is not None:
            ring_row, column, integer, phase, chroma = select
            taps = coefficients(chroma, phase)
            values = tuple(coefficient * filter_input[integer + k] for k, coefficient in enumerate(taps))
            products = (ring_row, column, values)
        result = None
        if self.products is not None:
            ring_row, column, values = self.products
            value = sum(values) >> 2
            assert -(1 << 15) <= value < (1 << 15)
            widen(self.statistics, 'horizontal', value)
            result = (ring_row, column, value)
        self._next = (products, result)
        return self.result

    def update(self):
        self.products, self.result = self._next


class TransposeBuffer:
    def __init__(self):
        self.entries = [[None] * 8 for _ in range(TRANSPOSE_ROWS)]
        self._next = None

    def reset(self):
        self._next = None

    def evaluate(self, write):
        self._next = write

    def update(self):
        if self._next is not None:
            ring_row, column, value = self._next
            self.entries[ring_row][column] = value
        self._next = None


class VerticalFilter:
    def __init__(self, statistics):
        self.statistics = statistics
        self.reset()

    def reset(self):
        self.selected = None
        self.products = None
        self.result = None

    def evaluate(self, advancing, select, entries):
        if not advancing:
            self._next = (self.selected, self.products, self.result)
            return
        selected = None
        if select is not None:
            rows, column, phase, chroma, meta = select
            values = tuple(entries[row][column] for row in rows)
            assert None not in values, 'transpose entry read before it was written'
            selected = (values, phase, chroma, meta)
        products = None
        if self.selected is not None:
            values, phase, chroma, meta = self.selected
            taps = coefficients(chroma, phase)
            products = (tuple(coefficient * value for coefficient, value in zip(taps, values)), meta)
        result = None
        if self.products is not None:
            values, meta = self.products
            value = sum(values) >> 6
            assert -(1 << 16) <= value < (1 << 16)
            widen(self.statistics, 'vertical', value)
            result = (value, meta)
        self._next = (selected, products, result)

    def update(self):
        self.selected, self.products, self.result = self._next


class AlignQueue:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pair = None

    def evaluate(self, advancing, first, second):
        if not advancing:
            self._next = self.pair
            return
        assert (first is None) == (second is None)
        pair = None
        if first is not None:
            assert first[1] == second[1]
            pair = (first[0], second[0], first[1])
        self._next = pair

    def update(self):
        self.pair = self._next


class BcwBlend:
    def __init__(self, statistics):
        self.statistics = statistics
        self.reset()

    def reset(self):
        self.weighted = None

    def evaluate(self, advancing, pair):
        if not advancing:
            self._next = self.weighted
            return None
        weighted = None
        if pair is not None:
            first, second, meta = pair
            total = weighted_sum(first, second, meta[0].bcw)
            assert -(1 << 21) <= total < (1 << 21)
            widen(self.statistics, 'weighted', total)
            weighted = (total, meta)
        self._next = weighted
        if self.weighted is None:
            return None
        total, meta = self.weighted
        return (round_clip(total), meta)

    def update(self):
        self.weighted = self._next


class LaneOut:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = ()
        self.credits = LANE_CREDITS
        self.sample = None
        self.next_count = 0

    def evaluate(self, push, credit_pulse):
        send = len(self.queue) > 0 and self.credits + CREDIT_RETURN * credit_pulse > 0
        queue = self.queue
        sample = None
        if send:
            sample = queue[0]
            queue = queue[1:]
        if push is not None:
            queue = queue + (push,)
        assert len(queue) <= LANE_OUT_SAMPLES
        credits = self.credits - int(send) + CREDIT_RETURN * credit_pulse
        assert credits <= LANE_CREDITS
        self.next_count = len(queue)
        self._next = (queue, credits, sample)

    def update(self):
        self.queue, self.credits, self.sample = self._next


# lane: control and sequencer

@dataclasses.dataclass(frozen=True)
class Entry:
    descriptor: Descriptor = None
    loaded: bool = False
    written: tuple = (False, False)


EMPTY_ENTRY = Entry()


class LaneControl:
    def __init__(self, statistics):
        self.statistics = statistics
        self.reset()

    def reset(self):
        self.port = None
        self.credit_port = 0
        self.entries = (EMPTY_ENTRY,) * SLOTS
        self.buffers = ((), ())
        self.words = (0, 0)
        self.requests = (None, None)
        self.bus_credit = (0, 0)
        self.slot_free = 0

    def evaluate(self, bus, smp_credit, reads, pass_end):
        entries = list(self.entries)
        buffers = list(self.buffers)
        loaded_slot = None

        # port register
        if self.port is not None:
            command, address, data = self.port
            slot = address >> 5
            if command == 0:
                entries[slot] = Entry(Descriptor(data & DESCRIPTOR_MASK), True, (False, False))
                loaded_slot = slot
            else:
                reference = command - 1
                buffers[reference] = buffers[reference] + ((slot, address & 31, data),)
                assert len(buffers[reference]) <= WRITE_BUFFER_BURSTS

        # window ports
        requests = [None, None]
        words = list(self.words)
        credit = [0, 0]
        for reference in (0, 1):
            if reads[reference] is not None:
                requests[reference] = ('r', reads[reference])
                if self.buffers[reference]:
                    self.statistics['write_waits'] += 1
                continue
            if not self.buffers[reference]:
                continue
            slot, index, data = self.buffers[reference][0]
            word = self.words[reference]
            address = slot * SLOT_WORDS + 2 * index + word
            requests[reference] = ('w', address, (data >> (128 * word)) & WORD_MASK)
            if word == 0:
                words[reference] = 1
                continue
            words[reference] = 0
            buffers[reference] = buffers[reference][1:]
            credit[reference] = 1
            entry = entries[slot]
            assert slot != loaded_slot and entry.loaded
            if index == entry.descriptor.bursts[reference] - 1:
                written = list(entry.written)
                written[reference] = True
                entries[slot] = Entry(entry.descriptor, entry.loaded, tuple(written))

        # slot release
        if pass_end is not None:
            entry = entries[pass_end]
            assert pass_end != loaded_slot
            entries[pass_end] = Entry(entry.descriptor, False, entry.written)

        self.requests = tuple(requests)
        slot_free = int(pass_end is not None)
        self._next = (bus, smp_credit, tuple(entries), tuple(buffers), tuple(words), tuple(credit), slot_free)

    def update(self):
        (self.port, self.credit_port, self.entries, self.buffers, self.words, self.bus_credit,
         self.slot_free) = self._next


def pos_step(offset, step):
    return tuple(position(offset, step, index) for index in range(8))


def read_schedule(width, height):
    schedule = {}
    previous = -1
    for y in range(height):
        last = (y * width + width - 1) // WORD_SAMPLES
        new_words = list(range(previous + 1, last + 1))
        assert len(new_words) <= 2
        for index, word in enumerate(new_words):
            schedule[8 * y + 3 - len(new_words) + index] = word
        previous = last
    return schedule


class SubBlock:
    def __init__(self, number, slot, descriptor, bases):
        self.number = number
        self.slot = slot
        self.descriptor = descriptor
        self.chroma = descriptor.chroma
        self.bcw = descriptor.bcw
        self.taps = tap_count(self.chroma)
        self.offset = CHROMA_OFFSET if self.chroma else LUMA_OFFSET
        self.widths = descriptor.widths
        self.heights = descriptor.heights
        self.pass_cycles = 8 * max(self.heights)
        self.bases = bases
        self.columns = tuple(pos_step(descriptor.offset_x[r], descriptor.step_x[r]) for r in (0, 1))
        self.rows = tuple(pos_step(descriptor.offset_y[r], descriptor.step_y[r]) for r in (0, 1))
        self.reads = tuple(read_schedule(self.widths[r], self.heights[r]) for r in (0, 1))
        self.loads = tuple({8 * y + 4: y * self.widths[r] for y in range(self.heights[r])} for r in (0, 1))
        self.last_age = self.offset + VERTICAL_CYCLES - 2
        self.golden = None
        self.start_cycle = None


class Events:
    __slots__ = ('reads', 'loads', 'horizontal', 'vertical', 'pass_end')

    def __init__(self):
        self.reads = [None, None]
        self.loads = [None, None]
        self.horizontal = [None, None]
        self.vertical = [None, None]
        self.pass_end = None


NO_EVENTS = Events()


class LaneSequencer:
    def __init__(self, statistics):
        self.statistics = statistics
        self.started_count = 0
        self.reset()

    def reset(self):
        self.next_slot = 0
        self.hcount = 0
        self.vbusy = 0
        self.bases = (0, 0)
        self.active = ()
        self.hold = False
        self.completed = 0
        self.started = None

    def plan(self, advancing):
        if not advancing or not self.active:
            return NO_EVENTS
        events = Events()
        for sub_block, age in self.active:
            for reference in (0, 1):
                word = sub_block.reads[reference].get(age)
                if word is not None:
                    assert events.reads[reference] is None
                    events.reads[reference] = sub_block.slot * SLOT_WORDS + word
                start = sub_block.loads[reference].get(age)
                if start is not None:
                    assert events.loads[reference] is None
                    events.loads[reference] = (sub_block.slot, start, sub_block.widths[reference])
                if age >= 5:
                    y, column = divmod(age - 5, 8)
                    if y < sub_block.heights[reference]:
                        assert events.horizontal[reference] is None
                        integer, phase = sub_block.columns[reference][column]
                        ring_row = (sub_block.bases[reference] + y) % TRANSPOSE_ROWS
                        events.horizontal[reference] = (ring_row, column, integer, phase, sub_block.chroma)
                delay = age - sub_block.offset
                if 0 <= delay < VERTICAL_CYCLES and delay % 2 == 0:
                    assert events.vertical[reference] is None
                    row, column = delay // 16, (delay % 16) // 2
                    integer, phase = sub_block.rows[reference][row]
                    base = sub_block.bases[reference] + integer
                    rows = tuple((base + k) % TRANSPOSE_ROWS for k in range(sub_block.taps))
                    events.vertical[reference] = (rows, column, phase, sub_block.chroma, (sub_block, row, column))
            if age == sub_block.pass_cycles - 1:
                events.pass_end = sub_block.slot
        return events

    def evaluate(self, advancing, entries, push, next_count):
        hold = next_count >= HOLD_SAMPLES
        completed = self.completed
        if push is not None and push[1][1] == 7 and push[1][2] == 7:
            completed = (completed + 1) & 0xFF
        if not advancing:
            self.statistics['hold_cycles'] += 1
            self._next = (self.next_slot, self.hcount, self.vbusy, self.bases, self.active, hold, completed, None)
            return
        active = tuple((sub_block, age + 1) for sub_block, age in self.active if age < sub_block.last_age)
        hcount = max(self.hcount - 1, 0)
        vbusy = max(self.vbusy - 1, 0)
        next_slot = self.next_slot
        bases = self.bases
        started = None

        # start rule
        entry = entries[self.next_slot]
        if entry.loaded and entry.written == (True, True):
            offset = CHROMA_OFFSET if entry.descriptor.chroma else LUMA_OFFSET
            if self.hcount <= 1 and self.vbusy <= offset + 1:
                # the sub-block keeps its own copy of the descriptor: the slot is freed at the end of the
                # horizontal pass and can be loaded again while the vertical pass still runs
                self.started_count += 1
                started = SubBlock(self.started_count, self.next_slot, entry.descriptor, self.bases)
                active = active + ((started, 0),)
                hcount = started.pass_cycles
                vbusy = offset + VERTICAL_CYCLES
                bases = tuple((self.bases[r] + started.heights[r]) % TRANSPOSE_ROWS for r in (0, 1))
                next_slot = (self.next_slot + 1) % SLOTS
            else:
                self.statistics['rule_waits'] += 1
        elif self.hcount <= 1 and self.vbusy <= LUMA_OFFSET + 1:
            self.statistics['data_waits'] += 1
        self._next = (next_slot, hcount, vbusy, bases, active, hold, completed, started)

    def update(self):
        (self.next_slot, self.hcount, self.vbusy, self.bases, self.active, self.hold,
         self.completed, self.started) = self._next


# ring node

RING_RESET_STATE = dict(
    in_byte=0, in_valid=False, out_byte=0, ignore=IGNORED_EDGES, zeros=0, in_step=False, index=0,
    serving=False, write=False, address=0, data=0, request=0, acknowledge_seen=0, answered=False,
    answer_status=0, answer_data=0)

CROSSING_RESET_STATE = dict(request_seen=0, acknowledge=0, status_byte=0, read_byte=0)


class RingNode:
    def __init__(self, reading):
        self.reading = reading
        self.__dict__.update(RING_RESET_STATE)
        self.__dict__.update(CROSSING_RESET_STATE)
        self.core_sync = (1,) * reading.core_stages
        self.acknowledge_sync = (0, 0)
        self.request_sync = (0,) * reading.request_stages

    def ring_evaluate(self, ring_in, ring_reset, core_reset):
        update = dict(core_sync=(int(core_reset),) + self.core_sync[:-1],
                      acknowledge_sync=(self.acknowledge, self.acknowledge_sync[0]))
        if ring_reset:
            update.update(RING_RESET_STATE)
            self._ring_next = update
            return

        # port register in, which takes 0x00 for three edges after the reset
        if self.ignore > 0:
            update['ignore'] = self.ignore - 1
            update['in_byte'] = ring_in if self.reading.ignore_keeps_bytes else 0
            update['in_valid'] = False
        else:
            update['in_byte'] = ring_in
            update['in_valid'] = True

        # answer from the core side
        if self.acknowledge_sync[1] != self.acknowledge_seen:
            update['acknowledge_seen'] = self.acknowledge_sync[1]
            update['answered'] = True
            update['answer_status'] = self.status_byte
            update['answer_data'] = self.read_byte

        byte = self.in_byte
        out_byte = byte
        if not self.in_step:
            zeros = 0
            if self.in_valid and byte == 0:
                zeros = min(self.zeros + 1, IDLE_BYTES)
            update['zeros'] = zeros
            update['in_step'] = zeros >= IDLE_BYTES
            # out of step, the node drives idle so that no frame reaches a node downstream unserved
            out_byte = 0
        elif self.index == 0:
            if byte & 0x80:
                update['index'] = 1
                update['serving'] = False
                if not byte & 0x20:
                    if byte & 0x0F == 0:
                        out_byte = byte | 0x20
                        update['serving'] = True
                        update['write'] = bool(byte & 0x40)
                    else:
                        out_byte = byte - 1
        else:
            update['index'] = (self.index + 1) % 8
            if self.serving:
                if self.index == 1:
                    update['address'] = byte
                elif self.index == 2:
                    update['data'] = byte
                    if self.core_sync[-1]:
                        update['answered'] = True
                        update['answer_status'] = STATUS_IN_RESET
                        update['answer_data'] = 0
                    else:
                        update['answered'] = False
                        update['request'] = self.request ^ 1
                elif self.index == 6:
                    assert self.answered, 'ring answer not back by byte 6'
                    out_byte = self.answer_status
                elif self.index == 7:
                    out_byte = self.answer_data
                    update['serving'] = False
        update['out_byte'] = out_byte
        self._ring_next = update

    def ring_update(self):
        self.__dict__.update(self._ring_next)

    def clock_evaluate(self, core_reset, crossing_reset, read):
        update = dict(request_sync=(self.request,) + self.request_sync[:-1])
        access = None
        if crossing_reset:
            update.update(CROSSING_RESET_STATE)
        elif self.request_sync[-1] != self.request_seen:
            update['request_seen'] = self.request_sync[-1]
            update['acknowledge'] = self.acknowledge ^ 1
            if core_reset:
                update['status_byte'] = STATUS_IN_RESET
                update['read_byte'] = 0
            else:
                access = (self.write, self.address, self.data)
                update['status_byte'] = STATUS_DONE
                update['read_byte'] = 0 if self.write else read(self.address)
        self._clock_next = update
        return access

    def clock_update(self):
        self.__dict__.update(self._clock_next)


# lane

class Lane:
    def __init__(self, index, reading):
        self.index = index
        self.statistics = dict(write_waits=0, hold_cycles=0, rule_waits=0, data_waits=0, samples=0,
                               horizontal=(0, 0), vertical=(0, 0), weighted=(0, 0))
        self.resets = LevelResets()
        self.control = LaneControl(self.statistics)
        self.sequencer = LaneSequencer(self.statistics)
        self.windows = (WindowRam(), WindowRam())
        self.aligners = (RowAlign(), RowAlign())
        self.horizontal = (HorizontalFilter(self.statistics), HorizontalFilter(self.statistics))
        self.transpose = (TransposeBuffer(), TransposeBuffer())
        self.vertical = (VerticalFilter(self.statistics), VerticalFilter(self.statistics))
        self.align = AlignQueue()
        self.blend = BcwBlend(self.statistics)
        self.output = LaneOut()
        self.ring_node = RingNode(reading)
        self.core_units = (self.control, self.sequencer) + self.windows + self.aligners + self.horizontal + \
            self.transpose + self.vertical + (self.align, self.blend, self.output)
        self.starts = []
        self.pushes = []

    def lane_status(self):
        occupied = sum(1 for entry in self.control.entries if entry.loaded)
        status = occupied
        status |= int(self.sequencer.hold) << 3
        status |= int(self.sequencer.hcount > 0) << 4
        status |= int(self.sequencer.vbusy > 0) << 5
        return status

    def read_register(self, address):
        if address == 0x00:
            return self.lane_status()
        if address == 0x01:
            return self.sequencer.completed
        return 0

    def golden(self, sub_block):
        footprints = []
        for reference in (0, 1):
            descriptor = sub_block.descriptor
            samples = []
            count = word_count(descriptor.widths[reference], descriptor.heights[reference])
            for word in range(count):
                data = self.windows[reference].memory[sub_block.slot * SLOT_WORDS + word]
                samples.extend(unpack_word(data))
            footprints.append(samples[:descriptor.widths[reference] * descriptor.heights[reference]])
        sub_block.golden = predict(sub_block.descriptor, footprints)

    def evaluate(self, cycle, bus, smp_credit):
        self.resetting = self.resets.core.reset
        if self.resetting:
            return
        sequencer = self.sequencer
        advancing = not sequencer.hold
        events = sequencer.plan(advancing)
        first = events.vertical[0]
        if first is not None and first[4][1] == 0 and first[4][2] == 0:
            self.golden(first[4][0])
        self.control.evaluate(bus, smp_credit, events.reads, events.pass_end)
        for reference in (0, 1):
            self.windows[reference].evaluate(self.control.requests[reference])
            self.aligners[reference].evaluate(self.windows[reference].read_data, events.loads[reference])
            write = self.horizontal[reference].evaluate(advancing, events.horizontal[reference],
                                                       self.aligners[reference].filter_input)
            self.transpose[reference].evaluate(write)
            self.vertical[reference].evaluate(advancing, events.vertical[reference], self.transpose[reference].entries)
        self.align.evaluate(advancing, self.vertical[0].result, self.vertical[1].result)
        push = self.blend.evaluate(advancing, self.align.pair)
        if push is not None:
            sample, (sub_block, row, column) = push
            assert sample == sub_block.golden[row][column], 'lane sample differs from the direct calculation'
            self.pushes.append((cycle, sub_block.number, row, column))
            self.statistics['samples'] += 1
        self.output.evaluate(None if push is None else push[0], self.control.credit_port)
        sequencer.evaluate(advancing, self.control.entries, push, self.output.next_count)
        if sequencer._next[7] is not None:
            started = sequencer._next[7]
            started.start_cycle = cycle + 1
            self.starts.append(started)

    def update(self):
        if self.resetting:
            for unit in self.core_units:
                unit.reset()
            return
        for unit in self.core_units:
            unit.update()

    def busy(self):
        return bool(self.sequencer.active or self.output.queue or self.output.sample is not None
                    or self.blend.weighted is not None or self.align.pair is not None
                    or any(self.control.buffers) or self.control.port is not None)


# top

class DescIn:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port = None
        self.decode = None
        self.queue = ()
        self.ready = 0

    def evaluate(self, transfer, pop):
        decode = None
        if self.port is not None:
            decode = Descriptor(self.port)
        queue = self.queue[1:] if pop else self.queue
        if self.decode is not None:
            queue = queue + (self.decode,)
        assert len(queue) <= DESCRIPTOR_QUEUE
        ready = int(len(queue) + (transfer is not None) + (decode is not None) <= 3)
        self._next = (transfer, decode, queue, ready)

    def update(self):
        self.port, self.decode, self.queue, self.ready = self._next


class BurstIn:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port = None
        self.skid = ()
        self.ready = 0

    def evaluate(self, transfer, pop):
        skid = self.skid[1:] if pop else self.skid
        if self.port is not None:
            skid = skid + (self.port,)
        assert len(skid) <= SKID_ENTRIES
        ready = int(len(skid) + (transfer is not None) <= 2)
        self._next = (transfer, skid, ready)

    def update(self):
        self.port, self.skid, self.ready = self._next


@dataclasses.dataclass(frozen=True)
class Route:
    lane: int
    slot: int
    bursts: int
    discard: bool
    index: int = 0


class Dispatch:
    def __init__(self, reading, statistics):
        self.reading = reading
        self.statistics = statistics
        self.reset()

    def reset(self):
        self.occupied = (0,) * LANES
        self.next_slot = (0,) * LANES
        self.credits = ((WRITE_BUFFER_BURSTS, WRITE_BUFFER_BURSTS),) * LANES
        self.tags = ((),) * LANES
        self.turn = 0
        self.routes = ((), ())

    def evaluate(self, head, lane_mask, slot_free, bus_credit, burst, tag_pop):
        occupied = list(self.occupied)
        next_slot = list(self.next_slot)
        tags = list(self.tags)
        routes = list(self.routes)
        turn = self.turn
        load = None
        send = None
        pop_descriptor = False
        pop_burst = False
        desc_error = False
        burst_error = False
        room = all(len(queue) < ROUTE_ENTRIES for queue in self.routes)

        # descriptor dispatch
        if head is not None and room:
            if head.malformed:
                pop_descriptor = True
                desc_error = True
                for reference in (0, 1):
                    routes[reference] = routes[reference] + (Route(None, None, head.bursts[reference], True),)
            else:
                candidates = [lane for lane in range(LANES)
                              if (lane_mask >> lane) & 1 and self.occupied[lane] < SLOTS
                              and len(self.tags[lane]) < TAG_ENTRIES]
                if candidates:
                    fewest = min(self.occupied[lane] for lane in candidates)
                    chosen = None
                    for step in range(LANES):
                        lane = (self.turn + step) % LANES
                        if lane in candidates and self.occupied[lane] == fewest:
                            chosen = lane
                            break
                    slot = self.next_slot[chosen]
                    load = (chosen, 0, slot << 5, head.raw)
                    occupied[chosen] += 1
                    next_slot[chosen] = (slot + 1) % SLOTS
                    turn = (chosen + 1) % LANES
                    tags[chosen] = tags[chosen] + (head.tag,)
                    pop_descriptor = True
                    for reference in (0, 1):
                        routes[reference] = routes[reference] + (Route(chosen, slot, head.bursts[reference], False),)
        elif head is not None:
            self.statistics['route_full'] += 1

        # burst routing
        credits = [list(pair) for pair in self.credits]
        for lane in range(LANES):
            for reference in (0, 1):
                credits[lane][reference] += bus_credit[lane][reference]
        if burst is not None:
            reference, last, data = burst
            if self.routes[reference]:
                route = self.routes[reference][0]
                advance = False
                if route.discard:
                    advance = True
                elif self.credits[route.lane][reference] + bus_credit[route.lane][reference] > 0 and load is None:
                    send = (route.lane, 1 + reference, (route.slot << 5) | route.index, data)
                    credits[route.lane][reference] -= 1
                    advance = True
                elif load is not None:
                    self.statistics['load_waits'] += 1
                else:
                    self.statistics['credit_waits'] += 1
                if advance:
                    pop_burst = True
                    final = route.index == route.bursts - 1
                    if bool(last) != final and (not route.discard or self.reading.discard_sets_error):
                        burst_error = True
                    queue = routes[reference]
                    if final:
                        routes[reference] = queue[1:]
                    else:
                        routes[reference] = (dataclasses.replace(route, index=route.index + 1),) + queue[1:]
            else:
                self.statistics['route_waits'] += 1

        # slot and tag bookkeeping
        for lane in range(LANES):
            occupied[lane] -= slot_free[lane]
            assert occupied[lane] >= 0
            if tag_pop[lane]:
                tags[lane] = tags[lane][1:]
        assert all(0 <= value <= WRITE_BUFFER_BURSTS for pair in credits for value in pair)
        self._next = (tuple(occupied), tuple(next_slot), tuple(tuple(pair) for pair in credits), tuple(tags),
                      turn, tuple(routes))
        return load if load is not None else send, pop_descriptor, pop_burst, desc_error, burst_error

    def update(self):
        self.occupied, self.next_slot, self.credits, self.tags, self.turn, self.routes = self._next


class Bcast:
    def __init__(self):
        self.reset()

    def reset(self):
        self.stage = None
        self.centre = None

    def evaluate(self, transfer):
        self._next = (transfer, self.stage)

    def update(self):
        self.stage, self.centre = self._next


class LanePorts:
    def __init__(self):
        self.reset()

    def reset(self):
        self.bus_credit = ((0, 0),) * LANES
        self.slot_free = (0,) * LANES
        self.sample = (None,) * LANES

    def evaluate(self, lanes):
        self._next = (tuple(lane.control.bus_credit for lane in lanes),
                      tuple(lane.control.slot_free for lane in lanes),
                      tuple(lane.output.sample for lane in lanes))

    def update(self):
        self.bus_credit, self.slot_free, self.sample = self._next


class Collect:
    def __init__(self):
        self.reset()

    def reset(self):
        self.samples = ()

    def evaluate(self, sample, pushed):
        samples = () if pushed else self.samples
        if sample is not None:
            assert len(samples) < 8
            samples = samples + (sample,)
        self._next = samples

    def update(self):
        self.samples = self._next


class Reorder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.rows = ()
        self.row_number = 0

    def evaluate(self, full_row, tag, popped):
        rows = self.rows[1:] if popped else self.rows
        pushed = full_row is not None and (len(self.rows) < REORDER_ROWS or popped)
        row_number = self.row_number
        last_row = False
        if pushed:
            rows = rows + (((tag << 3) | self.row_number, pack_row(full_row)),)
            last_row = self.row_number == 7
            row_number = (self.row_number + 1) % 8
        self._next = (rows, row_number)
        return pushed, last_row

    def update(self):
        self.rows, self.row_number = self._next


class OutPort:
    def __init__(self):
        self.reset()

    def reset(self):
        self.turn = 0
        self.skid = None
        self.row = None
        self.credit = (0,) * LANES

    def arbitrate(self, reorders):
        if self.skid is not None:
            return None
        for step in range(LANES):
            lane = (self.turn + step) % LANES
            if reorders[lane].rows:
                return lane
        return None

    def evaluate(self, out_ready, taken, taken_row):
        ready = self.row is None or out_ready
        row = self.row
        skid = self.skid
        if ready:
            if skid is not None:
                row = skid
                skid = None
            else:
                row = taken_row
        elif taken is not None:
            skid = taken_row
        turn = self.turn if taken is None else (taken + 1) % LANES
        credit = tuple(int(lane == taken) for lane in range(LANES))
        self._next = (turn, skid, row, credit)

    def update(self):
        self.turn, self.skid, self.row, self.credit = self._next


class TopRegisters:
    def __init__(self):
        self.lane_mask = 0xFF
        self.status = 0

    def read(self, address):
        if address == 0x00:
            return self.lane_mask
        if address == 0x01:
            return self.status
        return 0

    def evaluate(self, access, set_bits, core_reset, crossing_reset):
        lane_mask = self.lane_mask
        status = self.status
        if access is not None:
            write, address, data = access
            if write and address == 0x00:
                lane_mask = data
            if write and address == 0x01:
                status &= ~data & 0x03
        status |= set_bits
        if core_reset:
            status = 0
            if crossing_reset:
                lane_mask = 0xFF
        self._next = (lane_mask, status)

    def update(self):
        self.lane_mask, self.status = self._next


@dataclasses.dataclass
class Observation:
    desc_ready: int
    ref_ready: int
    out_valid: int
    desc_transfer: bool
    ref_transfer: bool
    row: tuple
    core_reset: bool
    access: tuple


class Bipred:
    def __init__(self, reading=None):
        self.reading = reading or Reading()
        self.statistics = dict(route_full=0, load_waits=0, credit_waits=0, route_waits=0, bus_cycles=0)
        self.resets = LevelResets()
        self.desc_in = DescIn()
        self.burst_in = BurstIn()
        self.dispatch = Dispatch(self.reading, self.statistics)
        self.bcast = Bcast()
        self.lane_ports = LanePorts()
        self.collectors = tuple(Collect() for _ in range(LANES))
        self.reorders = tuple(Reorder() for _ in range(LANES))
        self.out_port = OutPort()
        self.registers = TopRegisters()
        self.ring_node = RingNode(self.reading)
        self.lanes = tuple(Lane(index, self.reading) for index in range(LANES))
        self.core_units = (self.desc_in, self.burst_in, self.dispatch, self.bcast, self.lane_ports,
                           self.out_port) + self.collectors + self.reorders
        self.activity = 0
        self.lane_accesses = []

    @property
    def ring_out(self):
        return self.lanes[-1].ring_node.out_byte

    def clock(self, cycle, desc_data, ref_burst, out_ready, reset_n, ring_reset_n):
        core_reset = self.resets.core.reset
        core_ahead = self.resets.core.ahead
        crossing_reset = self.resets.crossing.reset
        desc_ready = self.desc_in.ready
        ref_ready = self.burst_in.ready
        out_valid = int(self.out_port.row is not None)
        desc_transfer = desc_data is not None and desc_ready
        ref_transfer = ref_burst is not None and ref_ready
        row = self.out_port.row if out_valid and out_ready else None
        set_bits = 0

        if not core_reset:
            # output arbiter and row collection
            taken = self.out_port.arbitrate(self.reorders)
            taken_row = None if taken is None else self.reorders[taken].rows[0]
            self.out_port.evaluate(out_ready, taken, taken_row)
            tag_pop = [False] * LANES
            for lane in range(LANES):
                samples = self.collectors[lane].samples
                full_row = samples if len(samples) == 8 else None
                tags = self.dispatch.tags[lane]
                tag = tags[0] if tags else None
                pushed, last_row = self.reorders[lane].evaluate(full_row, tag, taken == lane)
                if full_row is not None and pushed:
                    assert tag is not None
                self.collectors[lane].evaluate(self.lane_ports.sample[lane], pushed)
                tag_pop[lane] = last_row

            # dispatch and routing
            head = self.desc_in.queue[0] if self.desc_in.queue else None
            burst = self.burst_in.skid[0] if self.burst_in.skid else None
            transfer, pop_descriptor, pop_burst, desc_error, burst_error = self.dispatch.evaluate(
                head, self.registers.lane_mask, self.lane_ports.slot_free, self.lane_ports.bus_credit, burst, tag_pop)
            if transfer is not None:
                self.statistics['bus_cycles'] += 1
                self.activity += 1
            if pop_burst:
                self.activity += 1
            set_bits = int(desc_error) | (int(burst_error) << 1)
            self.bcast.evaluate(transfer)
            self.desc_in.evaluate(desc_data if desc_transfer else None, pop_descriptor)
            self.burst_in.evaluate(ref_burst if ref_transfer else None, pop_burst)
            self.lane_ports.evaluate(self.lanes)
            if any(sample is not None for sample in self.lane_ports.sample):
                self.activity += 1

        # lanes
        centre = self.bcast.centre
        for lane in self.lanes:
            bus = None
            if centre is not None and centre[0] == lane.index:
                bus = centre[1:]
            lane.evaluate(cycle, bus, self.out_port.credit[lane.index])

        # register ring, core side
        access = self.ring_node.clock_evaluate(core_reset, crossing_reset, self.registers.read)
        for lane in self.lanes:
            lane_access = lane.ring_node.clock_evaluate(lane.resets.core.reset, lane.resets.crossing.reset,
                                                        lane.read_register)
            if lane_access is not None:
                self.lane_accesses.append((cycle, lane.index, lane_access))
        self.registers.evaluate(access, set_bits, core_reset, crossing_reset)

        # clock edge
        for unit in self.core_units:
            if core_reset:
                unit.reset()
            else:
                unit.update()
        if core_ahead:
            self.desc_in.ready = 0
            self.burst_in.ready = 0
        for lane in self.lanes:
            lane.update()
        self.ring_node.clock_update()
        for lane in self.lanes:
            lane.ring_node.clock_update()
        self.registers.update()
        for resets in (self.resets,) + tuple(lane.resets for lane in self.lanes):
            resets.core.clock(reset_n)
            resets.crossing.clock(ring_reset_n)
        if row is not None:
            self.activity += 1
        return Observation(desc_ready, ref_ready, out_valid, desc_transfer, ref_transfer, row, core_reset, access)

    def ring_clock(self, ring_in, ring_reset_n):
        upstream = ring_in
        levels = ((self.resets, self.ring_node),) + tuple((lane.resets, lane.ring_node) for lane in self.lanes)
        for resets, node in levels:
            node.ring_evaluate(upstream, resets.ring.reset, resets.core.reset)
            upstream = node.out_byte
        for resets, node in levels:
            node.ring_update()
            resets.ring.clock(ring_reset_n)

    def busy(self):
        top = (self.desc_in.port is not None or self.desc_in.decode is not None or self.burst_in.port is not None
               or self.burst_in.skid or self.bcast.stage is not None or self.bcast.centre is not None
               or self.out_port.row is not None or self.out_port.skid is not None
               or any(r.rows for r in self.reorders) or any(c.samples for c in self.collectors)
               or any(s is not None for s in self.lane_ports.sample))
        return top or any(lane.busy() for lane in self.lanes)


# stimulus and run

@dataclasses.dataclass
class Phase:
    descriptors: list = dataclasses.field(default_factory=list)
    bursts: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Stimulus:
    phases: list
    resets: list = dataclasses.field(default_factory=list)
    stalls: list = dataclasses.field(default_factory=list)
    ring_resets: list = dataclasses.field(default_factory=list)
    frames: list = dataclasses.field(default_factory=list)
    # cycles from each core reset's start for which both links go on driving; none given is 0 for every reset
    holds: list = dataclasses.field(default_factory=list)


class LinkDriver:
    def __init__(self, phases):
        self.phases = phases
        self.phase = 0
        self.index = 0
        self.active = True
        self.raise_cycle = phases[0][0][0] if phases[0] else None
        self.cycles = [[None] * len(records) for records in phases]

    def pending(self):
        return self.active and self.index < len(self.phases[self.phase])

    def present(self, cycle):
        if self.pending() and cycle >= self.raise_cycle:
            return self.phases[self.phase][self.index]
        return None

    def transferred(self, cycle):
        self.cycles[self.phase][self.index] = cycle
        self.index += 1
        if self.index < len(self.phases[self.phase]):
            gap = self.phases[self.phase][self.index][0]
            assert gap >= 1
            self.raise_cycle = cycle + gap

    def stop(self):
        self.active = False

    def start(self, phase, release):
        self.phase = phase
        self.index = 0
        self.active = True
        records = self.phases[phase]
        self.raise_cycle = release + records[0][0] if records else None

    def finished(self):
        return self.phase == len(self.phases) - 1 and not self.pending()


@dataclasses.dataclass
class Result:
    descriptor_cycles: list
    burst_cycles: list
    rows: list
    ring_out: dict
    accesses: list
    end_cycle: int
    unit: Bipred
    ambiguities: list
    ready_log: dict
    lane_log: dict


def simulate(stimulus, reading=None, limit=60000, quiet_cycles=300, probes=None):
    unit = Bipred(reading)
    probes = probes or {}
    descriptors = LinkDriver([[(gap, raw) for gap, raw in phase.descriptors] for phase in stimulus.phases])
    bursts = LinkDriver([list(phase.bursts) for phase in stimulus.phases])
    assert len(stimulus.resets) == len(stimulus.phases) - 1
    holds = stimulus.holds or [0] * len(stimulus.resets)
    assert len(holds) == len(stimulus.resets)
    assert all(0 <= hold <= length for hold, (_, length) in zip(holds, stimulus.resets))
    stops = {cycle + hold: index + 1 for index, ((cycle, length), hold) in enumerate(zip(stimulus.resets, holds))}
    releases = {cycle + length: index + 1 for index, (cycle, length) in enumerate(stimulus.resets)}
    stalled = set()
    for cycle, length in stimulus.stalls:
        stalled.update(range(cycle, cycle + length))
    ring_bytes = {}
    for start, frame in stimulus.frames:
        for offset, value in enumerate(frame):
            assert start + offset not in ring_bytes, 'ring frames overlap'
            ring_bytes[start + offset] = value
    ring_low = set()
    for start, length in stimulus.ring_resets:
        ring_low.update(range(start, start + length))
    core_low = set()
    for cycle, length in stimulus.resets:
        core_low.update(range(cycle, cycle + length))

    last_stimulus = max([cycle + length for cycle, length in stimulus.stalls + stimulus.resets] + [0])
    last_ring = max([10 * (start + 8 + NODE_CYCLES * RING_NODES) for start, _ in stimulus.frames]
                    + [10 * (start + length + 40) for start, length in stimulus.ring_resets] + [0])
    rows = []
    ring_out = {}
    accesses = []
    ambiguities = []
    ready_log = {}
    lane_log = {}
    clock_time = 1
    ring_index = 0
    last_activity = 0
    activity = 0
    end_cycle = None
    while end_cycle is None:
        if clock_time * 10 < ring_index * 100 + 35:
            cycle = clock_time - 22
            if cycle in stops:
                for link, driver in (('desc', descriptors), ('ref', bursts)):
                    if driver.present(cycle) is not None or driver.present(cycle + 1) is not None:
                        ambiguities.append((cycle, link))
                    driver.stop()
            if cycle in releases:
                descriptors.start(releases[cycle], cycle)
                bursts.start(releases[cycle], cycle)
            if cycle in probes:
                probes[cycle](unit)
            desc_record = descriptors.present(cycle)
            burst_record = bursts.present(cycle)
            reset_n = 0 if (cycle < -1 or cycle in core_low) else 1
            ring_level = 0 if clock_time <= 20 else 1
            for start, length in stimulus.ring_resets:
                if 10 * start + 4 <= clock_time <= 10 * (start + length) + 3:
                    ring_level = 0
            pending = unit.desc_in.port is not None or unit.desc_in.decode is not None or bool(unit.desc_in.queue)
            status = unit.registers.status
            lane_log[cycle] = tuple((lane.read_register(0x00), lane.read_register(0x01)) for lane in unit.lanes)
            observation = unit.clock(cycle,
                                     None if desc_record is None else desc_record[1],
                                     None if burst_record is None else burst_record[1:],
                                     cycle not in stalled, reset_n, ring_level)
            ready_log[cycle] = (observation.desc_ready, observation.ref_ready, observation.out_valid,
                                observation.core_reset, pending, status)
            if observation.desc_transfer:
                descriptors.transferred(cycle)
            if observation.ref_transfer:
                bursts.transferred(cycle)
            if observation.row is not None:
                rows.append((cycle, observation.row[0], observation.row[1]))
            if observation.access is not None:
                accesses.append((cycle, observation.access))
            if unit.activity != activity:
                activity = unit.activity
                last_activity = cycle
            done = descriptors.finished() and bursts.finished() and cycle > last_stimulus + 2
            done = done and clock_time > last_ring + 40 and not unit.busy()
            if done and cycle - last_activity > quiet_cycles:
                end_cycle = last_activity
            assert cycle < limit, 'run did not finish'
            clock_time += 1
        else:
            ring_cycle = ring_index - 1
            ring_level = 0 if ring_cycle <= 0 or ring_cycle in ring_low else 1
            unit.ring_clock(ring_bytes.get(ring_cycle, 0), ring_level)
            if unit.ring_out:
                ring_out[ring_index] = unit.ring_out
            ring_index += 1
    return Result(descriptors.cycles, bursts.cycles, rows, ring_out, accesses, end_cycle, unit, ambiguities, ready_log,
                  lane_log)
