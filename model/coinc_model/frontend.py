"""Front-end lane encoder"""

from collections import deque
from dataclasses import dataclass, field

from .crc import crc16, crc8
from .formats import K27_7, K28_1, K28_5, K29_7, single_word

FE_AGE = 240
FE_DELAY = 40
MARK_BINS = 16384
MARK_SYMBOLS = 5
MARK_LENGTH = 10 * MARK_SYMBOLS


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


def frame_symbols(count):
    return 6 * count + 4


def drain_symbols(queued):
    # queued singles leave in frames of up to four
    return 6 * queued + 4 * (-(-queued // 4))


def run_lanes(entries, phases, stream_end):
    """Lane choice, frame formation and age discard for one sector.

    entries holds (time, item) in entry order. Returns the frames as (lane,
    first bit, end bit, items), the items lost by age and the items never sent.
    """
    frames, lost = [], []
    age_bits = 2 * FE_AGE

    # per lane: next decision boundary, end of the last transmission, next mark
    free = list(phases)
    ended = list(phases)
    mark = [1, 1]
    mark_begin = [mark_start(1, phase) for phase in phases]
    queues = (deque(), deque())

    def skip_marks(number):
        phase = phases[number]
        while free[number] >= mark_begin[number] + MARK_LENGTH:
            mark[number] += 1
            mark_begin[number] = mark_start(mark[number], phase)
        if free[number] >= mark_begin[number]:
            ended[number] = mark_begin[number]
            free[number] = mark_begin[number] + MARK_LENGTH
            mark[number] += 1
            mark_begin[number] = mark_start(mark[number], phase)

    def advance(number, limit):
        queue = queues[number]
        while queue and free[number] < limit:
            start = free[number]

            # drop singles too old for this frame
            while queue and start - 2 * queue[0][0] > age_bits:
                lost.append(queue.popleft()[1])
            if not queue:
                break

            count = min(4, len(queue))
            end = start + 10 * frame_symbols(count)
            if end <= mark_begin[number] and end <= stream_end[number]:
                frames.append((number, start, end, [queue.popleft()[1] for _ in range(count)]))
                free[number] = ended[number] = end
            else:
                free[number] = ended[number] = start + 10
            skip_marks(number)

    def transmission_end(number, entry):
        # a frame or idle symbol in progress, or the mark that follows it
        if entry < free[number]:
            return ended[number] if entry < ended[number] else free[number]

        # idle lane, unless a mark is in progress
        number_of_mark, begin = mark[number], mark_begin[number]
        while entry >= begin + MARK_LENGTH:
            number_of_mark += 1
            begin = mark_start(number_of_mark, phases[number])
        if entry >= begin:
            return begin + MARK_LENGTH
        return boundary_at_or_after(entry, phases[number])

    zero, one = queues
    limit = min(stream_end)
    unsent = []
    for time, item in entries:
        entry = 2 * (time + FE_DELAY)
        if entry >= limit:
            unsent.append(item)
            continue
        if zero and free[0] < entry:
            advance(0, entry)
        if one and free[1] < entry:
            advance(1, entry)

        # join the lane that drains first, lane 0 on a tie
        drain_zero = transmission_end(0, entry) + 10 * drain_symbols(len(zero))
        drain_one = transmission_end(1, entry) + 10 * drain_symbols(len(one))
        number = 0 if drain_zero <= drain_one else 1
        queue = queues[number]
        if not queue and free[number] < entry:
            free[number] = ended[number] = boundary_at_or_after(entry, phases[number])
            skip_marks(number)
        queue.append((time, item))

    # send what is left before the stream ends
    queued = []
    for number in (0, 1):
        advance(number, stream_end[number])
        queued += [item for _, item in queues[number]]
    return frames, lost, queued + unsent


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
    frames, lost, unsent = run_lanes(((single.time, single) for single in ordered), phases, stream_end)
    for number, start, end, items in frames:
        lane = lanes[number]
        lane.frames.append(Frame(number, (start - lane.phase) // 10, (end - lane.phase) // 10 - 1, items))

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
