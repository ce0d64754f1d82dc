SEGMENT_SYMBOLS = 828
FIELD_SEGMENTS = 312
PHASES = 12
SEGMENT_STEPS = 69
FIELD_STEPS = SEGMENT_STEPS * FIELD_SEGMENTS
FIELD_PHASE_BYTES = FIELD_STEPS // 4
FIELD_BYTES = FIELD_PHASE_BYTES * PHASES
BRANCHES = 52
BRANCH_STEP = 4
DEINT_DELAY = BRANCHES * (BRANCHES - 1) * BRANCH_STEP
RS_BLOCK = 207
RS_MARK = DEINT_DELAY % RS_BLOCK
TRACE_STEPS = 68
RING_STEPS = 128
METRIC_MASK = 0xFFF
METRIC_HALF = 0x800
SRAM_WORDS = 512
BM_OFFSET = 1024
DRAIN_CLOCKS = 4000


def to_signed(value, bits=10):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase_of(segment, position):
    return (position + 4 * segment) % PHASES


def step_of(segment, position):
    return SEGMENT_STEPS * segment + position // PHASES


def stream_position(phase, byte):
    segment = 4 * byte // SEGMENT_STEPS
    return PHASES * byte + (phase - 4 * segment) % PHASES


def level_distance(x, level):
    return min(255, (x - level) ** 2 >> 6)


def state_bits(state):
    return state >> 2, (state >> 1) & 1, state & 1


def predecessor(state, choice):
    a, b, y = state_bits(state)
    return 4 * b + 2 * (a ^ y) + choice


PREDECESSORS = [(predecessor(i, 0), predecessor(i, 1)) for i in range(8)]


def edge_levels(state, choice, comb):
    # levels in ascending order with the parallel-branch bit of each
    a, b, y = state_bits(state)
    s1, s2, previous_z1 = b, a ^ y, choice
    if comb:
        c = 2 * (y - previous_z1) + (s1 - s2)
        return [(64 * (c - 4), 1), (64 * c, 0), (64 * (c + 4), 1)]
    low = 2 * y + s1
    return [(64 * low - 224, 0), (64 * (low + 4) - 224, 1)]


def branch_metrics(x, comb):
    metrics = []
    parallel = 0
    for edge in range(16):
        best = None
        for level, z in edge_levels(edge >> 1, edge & 1, comb):
            metric = level_distance(x, level)
            if best is None or metric < best[0]:
                best = (metric, z)
        metrics.append(best[0])
        parallel |= best[1] << edge
    return tuple(metrics), parallel


BM_TABLE = [[branch_metrics(x - BM_OFFSET, comb) for x in range(2 * BM_OFFSET)]
            for comb in (0, 1)]


def acs_step(metrics, branch):
    edge_metrics, parallel = branch
    updated = [0] * 8
    decisions = 0
    chosen = 0
    for i in range(8):
        low, high = PREDECESSORS[i]
        c0 = (metrics[low] + edge_metrics[2 * i]) & METRIC_MASK
        c1 = (metrics[high] + edge_metrics[2 * i + 1]) & METRIC_MASK
        if 0 < ((c0 - c1) & METRIC_MASK) < METRIC_HALF:
            updated[i] = c1
            decisions |= 1 << i
            chosen |= ((parallel >> (2 * i + 1)) & 1) << i
        else:
            updated[i] = c0
            chosen |= ((parallel >> (2 * i)) & 1) << i
    return updated, (chosen << 8) | decisions


TRACE_NEXT = [predecessor(state, 0) for state in range(8)]


def traceback(words):
    """Pairs (y, z) of the oldest four steps, oldest first, from words of steps c down to c - 67."""
    state = 0
    pairs = []
    for word in words:
        pairs.append((state & 1, (word >> (8 + state)) & 1))
        state = TRACE_NEXT[state] + ((word >> state) & 1)
    return pairs[:-5:-1]


def assemble_byte(pairs, comb, z2):
    value = 0
    for y, z in pairs:
        if comb:
            x2 = z
            z2 ^= z
        else:
            x2 = z ^ z2
            z2 = z
        value = (value << 2) | (x2 << 1) | y
    return value, z2


class SurvivorStore:
    def __init__(self):
        self.macros = [[0] * SRAM_WORDS for _ in range(2)]
        self.written = [[None] * RING_STEPS for _ in range(PHASES)]

    def write(self, phase, step, word):
        memory = self.macros[phase % 2]
        address = 64 * (phase // 2) + (step % RING_STEPS) // 2
        shift = 16 * (step % 2)
        memory[address] = (memory[address] & ~(0xFFFF << shift)) | (word << shift)
        self.written[phase][step % RING_STEPS] = step

    def window(self, phase, last_step):
        memory = self.macros[phase % 2]
        base = 64 * (phase // 2)
        written = self.written[phase]
        words = []
        for step in range(last_step, last_step - TRACE_STEPS, -1):
            slot = step % RING_STEPS
            if written[slot] != step:
                raise AssertionError(f'survivor ring of phase {phase} no longer holds step {step}')
            words.append((memory[base + slot // 2] >> (16 * (step & 1))) & 0xFFFF)
        return words


DEINT_BASE = [sum(BRANCHES - 1 - other for other in range(branch)) for branch in range(BRANCHES)]
WORD_BRANCH = [branch for branch in range(BRANCHES - 1) for _ in range(BRANCHES - 1 - branch)]
IN_FLIGHT = 32


class Deinterleaver:
    def __init__(self):
        words = DEINT_BASE[BRANCHES - 1]
        self.macros = [[[None] * 4 for _ in range(SRAM_WORDS)]
                       for _ in range((words + SRAM_WORDS - 1) // SRAM_WORDS)]
        self.generation = 0
        self.oldest = 0
        self.count = 0
        self.reset()

    def reset(self, keep=False):
        # word pointers restart at reset only, never at a start
        self.pointers = [0] * BRANCHES
        self.unsure = set()
        self.keep = keep

    def cut(self):
        # A stop can lose the bytes still in flight, and a lost byte on lane 3
        # leaves its branch's pointer one step behind this model's until reset.
        for position in range(max(0, self.count - IN_FLIGHT), self.count):
            if (position // BRANCHES) % 4 == 3:
                self.unsure.add(position % BRANCHES)

    def clear(self):
        # memory keeps its contents, only the counts restart
        self.generation += 1
        self.count = 0
        if not self.keep:
            self.oldest = self.generation
        self.keep = False

    def image(self):
        # Lanes written since the last start, by word across the three macros.
        # A reset at a drained point finds no access under way and writes no
        # word, so the lanes of the epoch before it stay known.
        words = {}
        for index in range(DEINT_BASE[BRANCHES - 1]):
            if WORD_BRANCH[index] in self.unsure:
                continue
            lanes = self.macros[index // SRAM_WORDS][index % SRAM_WORDS]
            known = [(lane, entry[0]) for lane, entry in enumerate(lanes)
                     if entry is not None and entry[1] >= self.oldest]
            if known:
                words[index] = known
        return words

    def push(self, byte):
        position = self.count
        self.count += 1
        branch = position % BRANCHES
        visit = position // BRANCHES
        if branch == BRANCHES - 1:
            leaving = (byte, self.generation)
        else:
            length = BRANCHES - 1 - branch
            word = DEINT_BASE[branch] + self.pointers[branch]
            lanes = self.macros[word // SRAM_WORDS][word % SRAM_WORDS]
            leaving = lanes[visit % 4]
            lanes[visit % 4] = (byte, self.generation)
            if visit % 4 == 3:
                self.pointers[branch] = (self.pointers[branch] + 1) % length
        if position < DEINT_DELAY:
            return None
        if leaving is None or leaving[1] != self.generation:
            raise AssertionError(f'output byte {position} read memory not written since the start')
        return position, leaving[0], position % RS_BLOCK == RS_MARK


class Decoder:
    def __init__(self):
        self.survivors = SurvivorStore()
        self.deinterleaver = Deinterleaver()
        self.outputs = []
        self.stream = []
        self.keep_stream = False
        self.observer = None
        self.running = False
        self.stopped_by_symbol = False
        self.reset()

    # control events

    def reset(self, drained=False):
        self._stop()
        self.deinterleaver.reset(keep=drained)
        self.stopped_by_symbol = False
        self.enable = 1
        self.comb_policy = 0

    def configure(self, value):
        self.enable = value & 1
        self.comb_policy = (value >> 1) & 3

    def bist(self):
        self._stop()
        self.deinterleaver.keep = False
        self.stopped_by_symbol = False

    def _stop(self):
        if self.running:
            self.deinterleaver.cut()
            self.outputs.append(None)
        self.running = False

    def _start(self):
        self.running = True
        self.stopped_by_symbol = False
        self.metrics = [[0] * 8 for _ in range(PHASES)]
        self.previous = [0] * PHASES
        self.z2 = [0] * PHASES
        self.reorder = {}
        self.released = 0
        self.deinterleaver.clear()
        self.field = 0
        self.segment = 0
        self.position = 0
        self.field_comb = []

    def _latch_comb(self, requested):
        if self.comb_policy == 1:
            comb = 0
        elif self.comb_policy == 2:
            comb = 1
        else:
            comb = requested
        self.field_comb.append(comb)

    # one symbol with its flags; returns 'start', 'restart', 'stop' or None

    def symbol(self, value, seg_sync, field_sync, comb_request):
        r = to_signed(value)

        if not self.running:
            if not (field_sync and self.enable):
                return None
            event = 'restart' if self.stopped_by_symbol else 'start'
            self._start()
            self._latch_comb(comb_request)
            self._take(r)
            return event

        if field_sync and (self.segment, self.position) != (0, 0):
            self._stop()
            if not self.enable:
                self.stopped_by_symbol = True
                return 'stop'
            self._start()
            self._latch_comb(comb_request)
            self._take(r)
            return 'restart'

        if (seg_sync or field_sync) and self.position != 0:
            self._stop()
            self.stopped_by_symbol = True
            return 'stop'

        if (self.segment, self.position) == (0, 0):
            if not self.enable:
                self._stop()
                self.stopped_by_symbol = True
                return 'stop'
            self._latch_comb(comb_request)

        self._take(r)
        return None

    def _take(self, r):
        phase = phase_of(self.segment, self.position)
        step = FIELD_STEPS * self.field + step_of(self.segment, self.position)
        comb = self.field_comb[self.field]

        # comb stage
        x = r - self.previous[phase] if comb else r
        self.previous[phase] = r

        # branch metrics and add-compare-select
        before = self.metrics[phase]
        self.metrics[phase], word = acs_step(before, BM_TABLE[comb][x + BM_OFFSET])
        if self.observer:
            self.observer(phase, step, x, comb, before, self.metrics[phase], word)
        self.survivors.write(phase, step, word)
        if step % 4 == 3 and step >= TRACE_STEPS - 1:
            self._decode(phase, step)

        # flywheel
        self.position += 1
        if self.position == SEGMENT_SYMBOLS:
            self.position = 0
            self.segment += 1
            if self.segment == FIELD_SEGMENTS:
                self.segment = 0
                self.field += 1

    def _decode(self, phase, last_step):
        pairs = traceback(self.survivors.window(phase, last_step))
        field, byte_index = divmod((last_step - TRACE_STEPS + 1) // 4, FIELD_PHASE_BYTES)
        value, self.z2[phase] = assemble_byte(pairs, self.field_comb[field], self.z2[phase])
        position = FIELD_BYTES * field + stream_position(phase, byte_index)
        if not 0 <= position - self.released < 32:
            raise AssertionError(f'stream byte {position} outside the reorder window at {self.released}')
        self.reorder[position] = value

        # release in stream order
        while self.released in self.reorder:
            byte = self.reorder.pop(self.released)
            if self.keep_stream:
                self.stream.append((self.released, byte))
            self.released += 1
            output = self.deinterleaver.push(byte)
            if output:
                self.outputs.append(output)


def run(events, decoder=None):
    """Decode an event list, returning the decoder and one mark per symbol.

    Events are ('symbol', value, seg_sync, field_sync, comb), ('reset',),
    ('config', value), ('idle', clocks) and ('bist', seed). The decoder's
    outputs hold (n, byte, rs_start) for each valid byte and None at the
    end of each epoch. progress gives the length of outputs and the running
    flag after each event, and images the deinterleaver's words of the
    running epoch at each BIST event, by event index (none while stopped).
    An idle gap of DRAIN_CLOCKS or more drains a running decoder, and a
    reset that follows it with no symbol in between keeps the words known.
    """
    decoder = decoder or Decoder()
    marks = []
    decoder.progress = []
    decoder.images = {}
    drained = False
    for index, event in enumerate(events):
        kind = event[0]
        if kind == 'symbol':
            marks.append(decoder.symbol(*event[1:]))
            drained = False
        elif kind == 'reset':
            decoder.reset(drained)
            drained = False
        elif kind == 'config':
            decoder.configure(event[1])
        elif kind == 'bist':
            # a stopped decoder may have cut its last bytes, so only a running epoch gives words
            decoder.images[index] = decoder.deinterleaver.image() if decoder.running else {}
            decoder.bist()
            drained = False
        elif kind == 'idle':
            drained |= decoder.running and event[1] >= DRAIN_CLOCKS
        else:
            raise ValueError(f'unknown event {event!r}')
        decoder.progress.append((len(decoder.outputs), decoder.running))
    return decoder, marks
