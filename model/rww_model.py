# Lysithea-RWW reference model

from __future__ import annotations

import collections
import dataclasses

import numpy as np

TRACKS = 16
WINDOW = 64
WORD_BITS = 32
BUFFER_BITS = 16384
POSITION_MODULUS = 32768
WRITE_PIPELINE = 2
SEARCH_LATENCY = 4
SETTLE_POSITIONS = 4
MOVE_SPACING = 64
STEP_COST = 4
COUNT_LIMIT = 1023
DRIFT_ALLOWANCE = 256
MIN_SET_BITS = 512
FIFO_ENTRIES = 32
QUEUE_DEPTH = 256
DELAY_FIELD = 0x3FFF

# Cycles from the det_ port to the report register at the mapper, and from
# the completion read at the mapper to the request on the rw_req_ ports.
MAPPER_ARRIVAL = 5
REQUEST_OUTPUT = 5

CLEAN = 0b01
BURST = 0b10
DROPOUT = 0b11
CLASS_NAMES = {CLEAN: "clean", BURST: "burst", DROPOUT: "dropout"}


class ModelInputError(Exception):
    """The port values break a rule that the block relies on."""


class ModelCheckError(Exception):
    """An internal property of the channel does not hold."""


def delay_bounds(offsets):
    e_min = 128 + offsets
    e_max = 16256 - offsets
    return e_min, e_max, e_min + DRIFT_ALLOWANCE, e_max - DRIFT_ALLOWANCE


def reached(x, boundary):
    return (x - boundary) % POSITION_MODULUS < POSITION_MODULUS // 2


def saturate(value, limit):
    return value if value < limit else limit


@dataclasses.dataclass
class Config:
    delay: list = dataclasses.field(default_factory=lambda: [1024] * TRACKS)
    lock_th: int = 52
    loss_th: int = 24
    follow_th: int = 4
    burst_th: int = 8
    drop_th: int = 16
    track_enable: int = 0xFFFF
    rate_slow: int = 0
    offsets: int = 24

    def programmed_delay(self, track):
        _, _, d_min, d_max = delay_bounds(self.offsets)
        return min(max(self.delay[track] & DELAY_FIELD, d_min), d_max)

    def enabled(self, track):
        return bool(self.track_enable >> track & 1)

    @property
    def lock_word(self):
        return (self.lock_th & 0x7F) | (self.loss_th & 0x7F) << 8 | (self.follow_th & 0x7F) << 16

    @property
    def classify_word(self):
        return (self.burst_th & 0x3FF) | (self.drop_th & 0x3FF) << 16

    @property
    def ctrl_word(self):
        return (self.rate_slow & 1) | (self.track_enable & 0xFFFF) << 16

    @classmethod
    def from_words(cls, delay, lock_word, classify_word, ctrl_word, offsets=24):
        return cls(
            delay=list(delay),
            lock_th=lock_word & 0x7F,
            loss_th=lock_word >> 8 & 0x7F,
            follow_th=lock_word >> 16 & 0x7F,
            burst_th=classify_word & 0x3FF,
            drop_th=classify_word >> 16 & 0x3FF,
            track_enable=ctrl_word >> 16 & 0xFFFF,
            rate_slow=ctrl_word & 1,
            offsets=offsets,
        )


@dataclasses.dataclass
class Ports:
    fmt_valid: np.ndarray
    fmt_tag: np.ndarray
    fmt_bit: np.ndarray
    det_valid: np.ndarray
    det_dropout: np.ndarray
    det_bit: np.ndarray

    @classmethod
    def idle(cls, cycles):
        return cls(*(np.zeros(cycles, np.int64) for _ in range(6)))

    @property
    def cycles(self):
        return len(self.fmt_valid)

    def track_bits(self, field, track):
        return (getattr(self, field) >> track & 1).astype(np.int8)


@dataclasses.dataclass
class Boundary:
    position: int
    tag: int
    push_cycle: int
    end: bool = False


@dataclasses.dataclass
class Wrap:
    index: int
    start_cycle: int
    end_cycle: int | None
    bits: np.ndarray
    boundaries: list

    @property
    def length(self):
        return self.bits.shape[1]


@dataclasses.dataclass
class Report:
    track: int
    cycle: int
    wrap: int
    sequence: int
    tag: int
    code: int
    errors: int
    flagged: int
    unlocked: bool
    with_bit: bool

    @property
    def name(self):
        return CLASS_NAMES[self.code]


@dataclasses.dataclass
class Event:
    cycle: int
    kind: str
    rule: int
    offset: int | None
    moves: int


@dataclasses.dataclass
class Request:
    tag: int
    mask: int
    wrap: int
    sequence: int
    report_cycle: int
    complete_cycle: int
    output_cycle: int | None = None

    @property
    def latency(self):
        return None if self.output_cycle is None else self.output_cycle - self.report_cycle


def write_side(ports):
    wraps = []
    valid = ports.fmt_valid.astype(bool)
    cycle = 0
    while cycle < ports.cycles:
        if not valid[cycle]:
            cycle += 1
            continue
        start = cycle
        while cycle < ports.cycles and valid[cycle]:
            cycle += 1
        end = cycle if cycle < ports.cycles else None
        length = cycle - start

        # unpack the written bits of every track
        words = ports.fmt_bit[start:cycle]
        bits = np.array([(words >> t & 1) for t in range(TRACKS)], np.int8)

        # find the set starts
        tags = ports.fmt_tag[start:cycle] & 0xFFFF
        starts = [0] + [int(p) for p in np.flatnonzero(tags[1:] != tags[:-1]) + 1]
        boundaries = [Boundary(p, int(tags[p]), start + p) for p in starts]
        lengths = [b - a for a, b in zip(starts, starts[1:] + [length])]
        for boundary, bits_in_set in zip(boundaries, lengths):
            last = end is None and boundary is boundaries[-1]
            if bits_in_set < MIN_SET_BITS and not last:
                raise ModelInputError(
                    f"wrap {len(wraps)}: set 0x{boundary.tag:04x} at position "
                    f"{boundary.position} is {bits_in_set} bits long")
        if end is not None:
            boundaries.append(Boundary(length, 0, end, end=True))
        wraps.append(Wrap(len(wraps), start, end, bits, boundaries))
    return wraps


class Codeword:
    def __init__(self, tag, sequence):
        self.tag = tag
        self.sequence = sequence
        self.unlocked = False
        self.skipped = False
        self.flagged = 0
        self.counts = [0, 0, 0]

    def flag(self):
        self.flagged = saturate(self.flagged + 1, COUNT_LIMIT)

    def compare(self, errors):
        minus, centre, plus = self.counts
        self.counts = [
            saturate(min(minus, centre + STEP_COST) + errors[0], COUNT_LIMIT),
            saturate(min(centre, minus + STEP_COST, plus + STEP_COST) + errors[1], COUNT_LIMIT),
            saturate(min(plus, centre + STEP_COST) + errors[2], COUNT_LIMIT),
        ]

    def rename(self, direction):
        minus, centre, plus = self.counts
        if direction > 0:
            self.counts = [centre, plus, saturate(plus + STEP_COST, COUNT_LIMIT)]
        else:
            self.counts = [saturate(minus + STEP_COST, COUNT_LIMIT), minus, centre]

    def classify(self, config):
        errors = min(self.counts)
        if self.unlocked or self.skipped or self.flagged > config.drop_th:
            return DROPOUT, errors
        if errors > config.burst_th:
            return BURST, errors
        return CLEAN, errors


class TrackModel:
    """One track through one wrap, position by position.

    Every cycle is one position n. Within a position the model takes these
    steps in this order:

    (a) The lock tracker acts on the search result of position n-4, unless a
        decision was taken in positions n-4 to n-1. A lock, loss, follow or
        move changes L, and a move also changes m and shifts the scores and
        their histories by one offset.
    (b) q(n) is formed with the new m, the verify bit is compared at every
        offset, the scores and U are updated, and the search result of
        position n is kept.
    (c) The detector processes the bit at x(n), formed from q(n) and L(n).

    The track starts in the cycle in which q - m - H reaches 0, with cleared
    scores and search results. Before it no bit is usable, so nothing changes.
    """

    def __init__(self, track, config, wrap, next_wrap_start=None, trace=False, checks=True):
        self.track = track
        self.config = config
        self.wrap = wrap
        self.next_wrap_start = next_wrap_start
        self.trace_on = trace
        self.checks = checks

        self.offsets = config.offsets
        self.nominal = config.offsets // 2
        self.delay = config.programmed_delay(track)
        self.e_min, self.e_max, _, _ = delay_bounds(config.offsets)

        # Positions before 0 and from the end of the wrap on hold no defined
        # bit. The block may compare them in the correlator, but the model
        # lets them never agree there and never count as an error in the
        # detector.
        self.pad = self.offsets + 8
        bits = wrap.bits[track]
        self.bits = np.concatenate([
            np.full(self.pad, -1, np.int8), bits, np.full(self.pad, -1, np.int8)])

        # correlator
        self.history = np.zeros((WINDOW, self.offsets), np.int16)
        self.usable_history = np.zeros(WINDOW, np.int16)
        self.scores = np.zeros(self.offsets, np.int16)
        self.usable_count = 0
        self.results = collections.deque([(0,) * 6] * SEARCH_LATENCY, maxlen=SEARCH_LATENCY)

        # lock tracker
        self.moves = 0
        self.locked = None
        self.settle_until = None
        self.follow_position = None
        self.last_move = None

        # detector
        self.pointer = 0
        self.current = None
        self.sequence = 0
        self.done = False

        self.reports = []
        self.events = []
        self.pass_cycles = []
        self.end_cycle = None
        self.trace = collections.defaultdict(list)
        self.score_low = 0
        self.score_high = 0
        self.moves_low = 0
        self.moves_high = 0

    @property
    def start_cycle(self):
        return self.wrap.start_cycle + self.delay + self.nominal

    def written(self, position):
        return int(self.bits[position + self.pad])

    def run(self, det_valid, det_dropout, det_bit, cycles):
        for cycle in range(self.start_cycle, cycles):
            if self.next_wrap_start is not None and cycle >= self.next_wrap_start:
                raise ModelInputError(
                    f"wrap {self.wrap.index + 1} starts at cycle {self.next_wrap_start} "
                    f"before track {self.track} has reported the last set of wrap {self.wrap.index}")
            self.decide(cycle)
            usable = bool(det_valid[cycle]) and not det_dropout[cycle]
            position = self.correlate(cycle, usable, int(det_bit[cycle]))
            self.detect(cycle, position, usable, int(det_bit[cycle]))
            if self.done:
                self.end_cycle = cycle
                break
        return self

    # lock tracker
    def decide(self, n):
        if self.settle_until is not None and n <= self.settle_until:
            return
        best, best_score, minus_score, locked_score, plus_score, usable_count = self.results[0]
        config = self.config
        locked = self.locked

        if locked is None:
            if best_score >= config.lock_th:
                self.lock(n, best)
            return

        # Take L+1 on equal scores. A neighbour outside the window is never
        # followed, even when FOLLOW_TH is 0 and its score of 0 would qualify.
        neighbours = [(plus_score, locked + 1), (minus_score, locked - 1)]
        neighbours = [item for item in neighbours if 0 <= item[1] < self.offsets]
        neighbour_score, neighbour = max(neighbours, key=lambda item: item[0])
        aligned_score = max(minus_score, locked_score, plus_score)

        if usable_count - aligned_score > config.loss_th:
            self.lose(n, 2)
        elif abs(best - locked) > 1 and best_score >= config.lock_th \
                and best_score >= aligned_score + config.follow_th:
            self.lose(n, 3)
        elif neighbour_score >= locked_score + config.follow_th:
            self.follow(n, neighbour)
        elif locked != self.nominal and (self.last_move is None or n - self.last_move >= MOVE_SPACING):
            direction = 1 if locked > self.nominal else -1
            effective = self.delay - (self.moves + direction)
            if self.e_min <= effective <= self.e_max:
                self.move(n, direction)

    def settle(self, n, kind, rule):
        self.settle_until = n + SETTLE_POSITIONS
        self.events.append(Event(n, kind, rule, self.locked, self.moves))

    def lock(self, n, offset):
        self.locked = offset
        self.settle(n, "lock", 1)

    def lose(self, n, rule):
        self.locked = None
        self.settle(n, "loss", rule)

    def follow(self, n, offset):
        direction = offset - self.locked
        self.locked = offset
        self.follow_position = n
        if self.current is not None:
            self.current.rename(direction)
        self.settle(n, "follow", 4)

    def move(self, n, direction):
        self.moves += direction
        self.locked -= direction
        self.last_move = n
        self.shift_window(direction)
        self.moves_low = min(self.moves_low, self.moves)
        self.moves_high = max(self.moves_high, self.moves)
        self.settle(n, "move", 5)

    def shift_window(self, direction):
        # The new edge offset has no history, so clearing it masks its
        # leaving updates for the next 64 positions.
        if direction > 0:
            self.scores[:-1] = self.scores[1:].copy()
            self.scores[-1] = 0
            self.history[:, :-1] = self.history[:, 1:].copy()
            self.history[:, -1] = 0
        else:
            self.scores[1:] = self.scores[:-1].copy()
            self.scores[0] = 0
            self.history[:, 1:] = self.history[:, :-1].copy()
            self.history[:, 0] = 0

    # correlator
    def correlate(self, n, usable, bit):
        wrap = self.wrap
        position = n - wrap.start_cycle - self.delay + self.moves
        low = position - self.nominal + self.pad
        written = self.bits[low:low + self.offsets]
        agree = ((written == bit) & usable).astype(np.int16)

        # slide the window by one position
        slot = n % WINDOW
        self.scores += agree - self.history[slot]
        self.history[slot] = agree
        self.usable_count += usable - int(self.usable_history[slot])
        self.usable_history[slot] = usable

        # keep the search result
        best = int(np.argmax(self.scores))
        self.results.append((best, int(self.scores[best]), *self.locked_scores(), self.usable_count))

        if self.checks:
            self.check_scores(n)
            self.check_buffer(n, position)
        if self.trace_on:
            self.trace["cycle"].append(n)
            self.trace["q"].append(position)
            self.trace["moves"].append(self.moves)
            self.trace["locked"].append(-1 if self.locked is None else self.locked)
            self.trace["usable"].append(int(usable))
            self.trace["bit"].append(bit)
            self.trace["usable_count"].append(self.usable_count)
            self.trace["scores"].append(self.scores.copy())
        return position

    def locked_scores(self):
        if self.locked is None:
            return 0, 0, 0
        padded = np.concatenate([[0], self.scores, [0]])
        return tuple(int(score) for score in padded[self.locked:self.locked + 3])

    def check_scores(self, n):
        low = int(self.scores.min())
        high = int(self.scores.max())
        self.score_low = min(self.score_low, low)
        self.score_high = max(self.score_high, high)
        if low < 0 or high > WINDOW or not 0 <= self.usable_count <= WINDOW:
            raise ModelCheckError(
                f"track {self.track} cycle {n}: scores {low} to {high}, U {self.usable_count}")
        if not np.array_equal(self.scores, self.history.sum(axis=0)):
            raise ModelCheckError(f"track {self.track} cycle {n}: scores differ from their histories")

    def check_buffer(self, n, position):
        wrap = self.wrap
        effective = self.delay - self.moves
        if not self.e_min <= effective <= self.e_max:
            raise ModelCheckError(f"track {self.track} cycle {n}: effective delay {effective}")
        if position - self.nominal < 0:
            raise ModelCheckError(
                f"track {self.track} cycle {n}: offset 0 compares position {position - self.nominal}")

        # front word and its look-ahead word must be in the buffer
        front = position + self.nominal + 1
        ahead_last = WORD_BITS * (front // WORD_BITS + 2) - 1
        ready_cycle = wrap.start_cycle + ahead_last + WRITE_PIPELINE + 1
        if wrap.end_cycle is not None and ahead_last >= wrap.length:
            ready_cycle = min(ready_cycle, wrap.end_cycle + WRITE_PIPELINE + 1)
        if front >= 0 and ready_cycle > n:
            raise ModelCheckError(
                f"track {self.track} cycle {n}: window front {front} reads an unwritten word")

        # oldest position in use must not be overwritten
        back = position - self.nominal - WINDOW
        if back >= 0:
            newer_last = WORD_BITS * (back // WORD_BITS + BUFFER_BITS // WORD_BITS + 1) - 1
            overwrite_cycle = wrap.start_cycle + newer_last + WRITE_PIPELINE + 1
            if newer_last < wrap.length and overwrite_cycle <= n:
                raise ModelCheckError(
                    f"track {self.track} cycle {n}: position {back} was overwritten")

    # burst and dropout detector
    def detect(self, n, position, usable, bit):
        x = position if self.locked is None else position + self.locked - self.nominal
        if self.trace_on:
            self.trace["x"].append(x)

        # close a set that a jump has passed
        if self.passed(n, x):
            self.close(n, with_bit=False)
            if self.done:
                return

        # accumulate the bit
        codeword = self.current
        if codeword is not None:
            if self.locked is None:
                codeword.unlocked = True
            if not usable:
                codeword.flag()

            # the three counts step only on compared bits
            elif self.locked is not None:
                errors = []
                for step in (-1, 0, 1):
                    written = self.written(x + step)
                    errors.append(0 if written < 0 else int(written != bit))
                codeword.compare(errors)

        # close the set with its last bit
        if self.passed(n, x + 1):
            self.close(n, with_bit=True)

    def passed(self, n, x):
        # An entry that the formatter has not pushed yet is not in the FIFO
        # and is never passed. The delay bounds keep x behind every push, so
        # the checks treat a wait for an entry as a fault.
        if self.pointer >= len(self.wrap.boundaries):
            return False
        boundary = self.wrap.boundaries[self.pointer]
        if not reached(x, boundary.position):
            return False
        if boundary.push_cycle > n:
            if self.checks:
                raise ModelCheckError(
                    f"track {self.track} cycle {n}: boundary at {boundary.position} not pushed yet")
            return False
        return True

    def close(self, n, with_bit):
        # A close without this bit follows a jump that skipped the last bits
        # of the set and the first bits of the next.
        # A follow moves x by one and skips at most one bit, so its sets
        # are classified as usual.
        jump = not with_bit and self.follow_position != n
        codeword = self.current
        if codeword is not None:
            codeword.skipped = jump
            code, errors = codeword.classify(self.config)
            self.reports.append(Report(
                self.track, n, self.wrap.index, codeword.sequence, codeword.tag, code,
                errors, codeword.flagged, codeword.unlocked, with_bit))
            self.sequence += 1

        # pass the entry
        boundary = self.wrap.boundaries[self.pointer]
        self.pass_cycles.append(n)
        self.pointer += 1
        if boundary.end:
            self.current = None
            self.done = True
        else:
            self.current = Codeword(boundary.tag, self.sequence)
            self.current.unlocked = jump

    def trace_arrays(self):
        return {name: np.array(values) for name, values in self.trace.items()}


@dataclasses.dataclass
class ChannelResult:
    requests: list
    reports: list
    counters: list
    tracks: dict
    wraps: list
    overflow_count: int
    unfinished: list

    def request_words(self):
        return [(request.tag, request.mask) for request in self.requests]

    def counter_words(self):
        return [[c["bit_errors"], c["bursts"], c["dropouts"], c["lock_losses"]] for c in self.counters]


def simulate_tracks(ports, config, tracks=range(TRACKS), trace=(), checks=True):
    wraps = write_side(ports)
    models = {}
    for wrap in wraps:
        next_start = wraps[wrap.index + 1].start_cycle if wrap.index + 1 < len(wraps) else None
        for track in tracks:
            model = TrackModel(track, config, wrap, next_start, trace=track in trace, checks=checks)
            model.run(ports.track_bits("det_valid", track), ports.track_bits("det_dropout", track),
                      ports.track_bits("det_bit", track), ports.cycles)
            models[track, wrap.index] = model
    if checks and set(tracks) == set(range(TRACKS)):
        check_fifo(wraps, models)
    return wraps, models


def check_fifo(wraps, models):
    for wrap in wraps:
        for first in range(0, TRACKS, 4):
            passes = [models[track, wrap.index].pass_cycles for track in range(first, first + 4)]
            release = []
            for index in range(len(wrap.boundaries)):
                cycles = [p[index] if index < len(p) else None for p in passes]
                release.append(None if None in cycles else max(cycles))
            for index, boundary in enumerate(wrap.boundaries):
                in_use = sum(1 for older in release[:index + 1]
                             if older is None or older >= boundary.push_cycle)
                if in_use > FIFO_ENTRIES:
                    raise ModelCheckError(
                        f"wrap {wrap.index} tracks {first} to {first + 3}: "
                        f"{in_use} boundary entries in use at cycle {boundary.push_cycle}")


def run_mapper(reports, config, cycles, ready=None):
    arrivals = collections.defaultdict(list)
    for report in reports:
        if config.enabled(report.track):
            arrivals[report.cycle + MAPPER_ARRIVAL].append(report)
    enabled = [t for t in range(TRACKS) if config.enabled(t)]
    slots = {}
    counts = collections.Counter()
    table = {}
    requests = []
    clearing = False
    cycle = min(arrivals, default=0)
    last_arrival = max(arrivals, default=-1)

    while cycle <= last_arrival or slots:
        for report in arrivals.pop(cycle, []):
            if report.track in slots:
                raise ModelCheckError(f"track {report.track} reported twice before the mapper took it")
            slots[report.track] = report

        # the clearing write takes the port ahead of any waiting report
        if clearing:
            clearing = False
        elif slots:
            first = slots[min(slots)]
            taken = [slots.pop(t) for t in sorted(slots) if slots[t].tag == first.tag]
            key = (first.wrap, first.sequence)
            index = first.tag & 0xFF
            entry = table.setdefault(index, {"key": key, "classes": {}})
            for report in taken:
                if (report.wrap, report.sequence) != entry["key"]:
                    raise ModelInputError(
                        f"tag 0x{report.tag:04x} reuses index 0x{index:02x} before set "
                        f"{entry['key']} was completed")
                counts[report.wrap, report.track] += 1
                entry["classes"][report.track] = report.code

            if all(counts[first.wrap, t] > first.sequence for t in enabled):
                mask = sum(1 << t for t, code in entry["classes"].items() if code in (BURST, DROPOUT))
                if mask:
                    requests.append(Request(first.tag, mask, first.wrap, first.sequence,
                                            max(r.cycle for r in taken), cycle))
                del table[index]
                clearing = True
        cycle += 1

    overflow = queue_requests(requests, cycles, ready)
    return requests, overflow


def queue_requests(requests, cycles, ready=None):
    ready = ready or (lambda cycle: True)
    pending = collections.deque(sorted(requests, key=lambda r: r.complete_cycle))
    queue = collections.deque()
    shown = None
    overflow = 0
    if not pending:
        return overflow
    cycle = pending[0].complete_cycle + REQUEST_OUTPUT - 1

    # Each iteration is one clock edge at the end of the cycle.
    while (pending or queue or shown is not None) and cycle < cycles:
        if shown is not None and ready(cycle):
            shown = None
        if shown is None and queue:
            shown = queue.popleft()
            shown.output_cycle = cycle + 1
        while pending and pending[0].complete_cycle + REQUEST_OUTPUT - 1 == cycle:
            request = pending.popleft()
            if shown is None:
                shown = request
                shown.output_cycle = cycle + 1
            elif len(queue) < QUEUE_DEPTH:
                queue.append(request)
            else:
                overflow = saturate(overflow + 1, 0xFFFF)
        cycle += 1
    return overflow


def count_events(models):
    counters = [dict(bit_errors=0, bursts=0, dropouts=0, lock_losses=0) for _ in range(TRACKS)]
    for (track, _), model in models.items():
        counter = counters[track]
        for report in model.reports:
            if report.code == DROPOUT:
                counter["dropouts"] = saturate(counter["dropouts"] + 1, 0xFFFF)
            else:
                counter["bit_errors"] = saturate(counter["bit_errors"] + report.errors, 0xFFFFFF)
            if report.code == BURST:
                counter["bursts"] = saturate(counter["bursts"] + 1, 0xFFFF)
        losses = sum(1 for event in model.events if event.kind == "loss")
        counter["lock_losses"] = saturate(counter["lock_losses"] + losses, 0xFFFF)
    return counters


def run_channel(ports, config, trace=(), ready=None, checks=True):
    wraps, models = simulate_tracks(ports, config, trace=trace, checks=checks)
    reports = sorted((r for m in models.values() for r in m.reports), key=lambda r: (r.cycle, r.track))
    requests, overflow = run_mapper(reports, config, ports.cycles, ready)
    unfinished = [key for key, model in models.items() if not model.done]
    return ChannelResult(requests, reports, count_events(models), models, wraps, overflow, unfinished)


# head model
@dataclasses.dataclass
class HeadTrack:
    delay: int
    drift: list = dataclasses.field(default_factory=list)
    errors: list = dataclasses.field(default_factory=list)
    bursts: list = dataclasses.field(default_factory=list)
    dropouts: list = dataclasses.field(default_factory=list)
    gaps: list = dataclasses.field(default_factory=list)

    def true_delay(self, cycles):
        delay = np.full(cycles, self.delay, np.int64)
        for cycle, step in self.drift:
            delay[cycle:] += step
        return delay


def formatter_stream(cycles, wraps, seed=1):
    """Fill the write side. Each wrap is (start cycle, [(tag, bits), ...])."""
    rng = np.random.default_rng(seed)
    ports = Ports.idle(cycles)
    for start, sets in wraps:
        cycle = start
        for tag, length in sets:
            ports.fmt_tag[cycle:cycle + length] = tag
            cycle += length
        ports.fmt_valid[start:cycle] = 1
        ports.fmt_bit[start:cycle] = rng.integers(0, 1 << TRACKS, cycle - start)
    return ports


def detector_stream(ports, heads, seed=2):
    """Fill the verify side from the written bits and one HeadTrack per track."""
    rng = np.random.default_rng(seed)
    wraps = write_side(ports)
    cycles = np.arange(ports.cycles)
    ports.det_valid[:] = 0
    ports.det_dropout[:] = 0
    ports.det_bit[:] = 0
    for track, head in heads.items():
        valid = np.zeros(ports.cycles, np.int64)
        bit = np.zeros(ports.cycles, np.int64)
        delay = head.true_delay(ports.cycles)
        for wrap in wraps:
            position = cycles - wrap.start_cycle - delay
            inside = (position >= 0) & (position < wrap.length)
            valid[inside] = 1
            bit[inside] = wrap.bits[track][position[inside]]
        dropout = np.zeros(ports.cycles, np.int64)

        # disturb the verify stream
        for cycle in head.errors:
            bit[cycle] ^= 1
        for cycle, length in head.bursts:
            bit[cycle:cycle + length] = rng.integers(0, 2, len(bit[cycle:cycle + length]))
        for cycle, length in head.dropouts:
            dropout[cycle:cycle + length] = valid[cycle:cycle + length]
            bit[cycle:cycle + length] = rng.integers(0, 2, len(bit[cycle:cycle + length]))
        for cycle, length in head.gaps:
            valid[cycle:cycle + length] = 0
            dropout[cycle:cycle + length] = 0
            bit[cycle:cycle + length] = 0

        ports.det_valid |= valid << track
        ports.det_dropout |= dropout << track
        ports.det_bit |= (bit & valid) << track
    return ports
