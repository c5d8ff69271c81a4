"""Front-end lane encoder"""

from collections import deque
from dataclasses import dataclass, field

from .crc import crc16, crc8
from .formats import K27_7, K28_1, K28_5, K29_7, single_word

FE_AGE = 240
FE_DELAY = 40
MARK_BINS = 16384
MARK_SYMBOLS = 5


@dataclass
class Frame:
    lane: int
    first_symbol: int
    last_symbol: int
    singles: list


@dataclass
class Lane:
    phase: int
    symbols: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    marks: list = field(default_factory=list)

    def bit(self, symbol):
        return self.phase + 10 * symbol

    def end_bit(self, frame):
        return self.phase + 10 * (frame.last_symbol + 1)


@dataclass
class SectorStream:
    sector: int
    end_bin: int
    lanes: list
    lost: list
    unsent: list


def boundary_at_or_after(bit, phase):
    return phase - 10 * ((phase - bit) // 10)


def mark_start(number, phase):
    return boundary_at_or_after(2 * number * MARK_BINS, phase)


class _LaneQueue:
    __slots__ = ("phase", "free", "queue", "mark", "mark_begin", "mark_end")

    def __init__(self, phase):
        self.phase = phase
        self.free = phase
        self.queue = deque()
        self.mark = 1
        self.mark_begin = mark_start(1, phase)
        self.mark_end = self.mark_begin + 10 * MARK_SYMBOLS

    def skip_marks(self):
        # move the next free boundary past any mark it falls in
        while self.free >= self.mark_end:
            self._next_mark()
        if self.free >= self.mark_begin:
            self.free = self.mark_end
            self._next_mark()

    def _next_mark(self):
        self.mark += 1
        self.mark_begin = mark_start(self.mark, self.phase)
        self.mark_end = self.mark_begin + 10 * MARK_SYMBOLS

    def available(self, bit):
        begin = max(self.free, boundary_at_or_after(bit, self.phase))
        mark, mark_begin = self.mark, self.mark_begin
        while begin >= mark_begin + 10 * MARK_SYMBOLS:
            mark += 1
            mark_begin = mark_start(mark, self.phase)
        if begin >= mark_begin:
            begin = mark_begin + 10 * MARK_SYMBOLS
        return begin


class LaneEngine:
    """Lane choice, frame formation and age discard for one sector."""

    def __init__(self, phases, stream_end_bits, on_frame, on_lost):
        self.lanes = [_LaneQueue(phases[0]), _LaneQueue(phases[1])]
        self.stream_end = stream_end_bits
        self.on_frame = on_frame
        self.on_lost = on_lost

    def _advance(self, number, limit):
        lane = self.lanes[number]
        queue = lane.queue
        end_limit = self.stream_end[number]
        while queue and lane.free < limit:
            start = lane.free

            # drop singles too old for this frame
            while queue and start - 2 * queue[0][0] > 2 * FE_AGE:
                self.on_lost(queue.popleft()[1])
            if not queue:
                break

            count = min(4, len(queue))
            end = start + 10 * (6 * count + 4)
            if end <= lane.mark_begin and end <= end_limit:
                items = [queue.popleft()[1] for _ in range(count)]
                self.on_frame(number, start, end, items)
                lane.free = end
            else:
                lane.free = start + 10
            lane.skip_marks()

    def push(self, time, item):
        entry = 2 * (time + FE_DELAY)
        self._advance(0, entry)
        self._advance(1, entry)

        # join the lane that can start a frame first
        zero, one = self.lanes
        key0 = (zero.available(entry), len(zero.queue), 0)
        key1 = (one.available(entry), len(one.queue), 1)
        lane = zero if key0 <= key1 else one
        if not lane.queue:
            lane.free = max(lane.free, boundary_at_or_after(entry, lane.phase))
            lane.skip_marks()
        lane.queue.append((time, item))

    def finish(self):
        self._advance(0, self.stream_end[0])
        self._advance(1, self.stream_end[1])
        left = []
        for lane in self.lanes:
            left.extend(item for _, item in lane.queue)
            lane.queue.clear()
        return left


def entry_order(singles):
    return sorted(singles, key=lambda s: (s.time, single_word(s)))


def last_symbol_index(end_bin, phase):
    # slot that contains bit 2 * end_bin
    return (2 * end_bin - phase) // 10


def _frame_symbols(singles):
    payload = b"".join(single_word(s).to_bytes(6, "big") for s in singles)
    crc = crc16(payload)
    return [K27_7, *payload, crc >> 8, crc & 0xFF, K29_7]


def encode_sector(singles, sector, end_bin, phases=(0, 0)):
    ordered = entry_order(s for s in singles if s.sector == sector)
    lanes = [Lane(phase=p) for p in phases]
    last = [last_symbol_index(end_bin, p) for p in phases]
    stream_end = [p + 10 * (k + 1) for p, k in zip(phases, last)]
    lost = []

    def on_frame(number, start, end, items):
        lane = lanes[number]
        first = (start - lane.phase) // 10
        lane.frames.append(Frame(number, first, (end - lane.phase) // 10 - 1, items))

    # singles that would enter after the stream ends are never sent
    engine = LaneEngine(phases, stream_end, on_frame, lost.append)
    late = [s for s in ordered if 2 * (s.time + FE_DELAY) >= min(stream_end)]
    for single in ordered[:len(ordered) - len(late)]:
        engine.push(single.time, single)
    unsent = engine.finish() + late

    # fill symbols, marks first
    for number, lane in enumerate(lanes):
        symbols = [K28_5] * (last[number] + 1)
        mark = 1
        while True:
            begin = mark_start(mark, lane.phase)
            first = (begin - lane.phase) // 10
            if first + MARK_SYMBOLS - 1 > last[number]:
                break
            delay = begin - 2 * mark * MARK_BINS
            body = bytes([mark >> 8 & 0xFF, mark & 0xFF, delay])
            symbols[first:first + MARK_SYMBOLS] = [K28_1, *body, crc8(body)]
            lane.marks.append((mark & 0xFFFF, first, delay))
            mark += 1
        for frame in lane.frames:
            symbols[frame.first_symbol:frame.last_symbol + 1] = _frame_symbols(frame.singles)
        lane.symbols = symbols

    return SectorStream(sector=sector, end_bin=end_bin, lanes=lanes, lost=lost, unsent=unsent)
