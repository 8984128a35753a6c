# penwortham_pid reference model

import math
from collections import Counter
from dataclasses import dataclass, field

LANES = 2
MAX_TRACKS = 64
MAX_HITS = 512
MAX_LIST = 512
LIST_LIMIT = 399

ELECTRON = 0
MUON = 1
PION = 2
KAON = 3
PROTON = 4
NO_TRACK = 7
HYPOTHESES = 5

COUNT = 1 << 0
START = 1 << 1
SHORT = 1 << 2
LONG = 1 << 3
HIT = 1 << 4
RING = 1 << 5
FORMAT_ERRORS = COUNT | START | SHORT | LONG | HIT

SUM_MAX = (1 << 23) - 1
SUM_MIN = -(1 << 23)
WORD_MAX = (1 << 32) - 1

# Build the logarithm table
TAB = [math.floor(65536 * math.log1p(k / 64) + 0.5) for k in range(65)]
SLOPE = [TAB[k + 1] - TAB[k] for k in range(64)]
LN2 = 45426
assert TAB[64] == LN2


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def sat24(value):
    return min(max(value, SUM_MIN), SUM_MAX)


def clamp32(value):
    return min(max(value, 0), WORD_MAX)


def clamp1(value):
    return min(max(value, 1), WORD_MAX)


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def ln_fixed(x, forced_step=0):
    if not 1 <= x <= WORD_MAX:
        raise ValueError("log input out of range: %d" % x)
    position = x.bit_length() - 1
    normal = (x << (31 - position)) & WORD_MAX
    index = bits(normal, 25, 6)
    fraction = bits(normal, 15, 10)
    step = ((SLOPE[index] * fraction) >> 10) | forced_step
    value = (position - 24) * LN2 + TAB[index] + step
    return value >> 4


def yields_of(beat):
    return [bits(beat, 9 + 11 * code, 11) for code in range(HYPOTHESES)]


def alternatives(current):
    return [slot if slot < current else slot + 1 for slot in range(4)]


@dataclass
class Header:
    tracks: int
    hits: int
    counts: list
    errors: int

    def stated_length(self):
        return 2 + self.tracks + (self.hits + 1) // 2 + sum(self.counts)


def decode_header(beat, lanes=LANES):
    errors = 0
    tracks = bits(beat, 0, 8)
    hits = bits(beat, 8, 10)
    counts = [bits(beat, 18 + 10 * lane, 10) for lane in range(3)]

    # Clamp counts to the maxima
    if tracks > MAX_TRACKS:
        tracks = MAX_TRACKS
        errors |= COUNT
    if hits > MAX_HITS:
        hits = MAX_HITS
        errors |= COUNT
    for lane in range(3):
        if counts[lane] > MAX_LIST:
            counts[lane] = MAX_LIST
            errors |= COUNT
    if lanes == 2 and counts[2] != 0:
        counts[2] = 0
        errors |= COUNT

    return Header(tracks, hits, counts[:lanes], errors)


@dataclass
class EventResult:
    words: list
    passes: int
    flips: list
    errors: int
    stated_length: int
    coverage: Counter = field(default_factory=Counter)


class Engine:

    def __init__(self, lanes=LANES, forced_steps=None, skipped_updates=(), unaccepted_updates=()):
        self.lanes = lanes
        # Bits ORed into the interpolation step of one lane's alternative log unit, keyed by (lane, slot).
        # They stand for a stuck step register, so that a case can be shown to reach it.
        self.forced_steps = forced_steps or {}
        # Tracks whose flips leave the accumulators as they are. They stand for a fault in the flip's
        # look-up of its list, so that a case can be shown to depend on the update.
        self.skipped_updates = set(skipped_updates)
        # Tracks whose flip, when the event did not accept their list, updates from the table's start to
        # the list end that the last event to accept them left. They stand for a flip look-up that ignores
        # the accepted bit, so that a case can be shown to depend on that bit.
        self.unaccepted_updates = set(unaccepted_updates)
        self.list_ends = {}
        self.accumulator = [0] * MAX_HITS
        self.lists = [[0] * MAX_LIST for _ in range(lanes)]
        self.table = [0] * MAX_TRACKS
        self.coverage = Counter()

    def run(self, beats, threshold=0, pass_limit=6):
        beats = [(data & ((1 << 64) - 1), bool(last)) for data, last in beats]
        if not beats or not beats[-1][1] or any(last for _, last in beats[:-1]):
            raise ValueError("an event is a list of beats with tlast on the last only")
        if not SUM_MIN <= threshold <= SUM_MAX:
            raise ValueError("threshold is a signed 24-bit value")
        if not 0 <= pass_limit <= 255:
            raise ValueError("pass limit is an 8-bit value")
        self.coverage = Counter()
        data = [beat for beat, _ in beats]

        # Decode the header and the stated length
        header = decode_header(data[0], self.lanes)
        errors = header.errors
        stated = header.stated_length()
        if len(data) < stated:
            errors |= SHORT
        elif len(data) > stated:
            errors |= LONG
            data = data[:stated]

        # Treat tlast on the first header beat as an event with no tracks
        tracks = header.tracks if len(data) > 1 else 0
        mask = data[1] if len(data) > 1 else 0

        # Store the track table
        table_base = 2
        received_tracks = min(max(len(data) - table_base, 0), tracks)
        for track in range(received_tracks):
            self.table[track] = data[table_base + track]
        present = [track < received_tracks for track in range(tracks)]

        # Accept lists in track order
        accepted = [False] * tracks
        last_start = [None] * self.lanes
        for track in range(received_tracks):
            lane = track % self.lanes
            start = bits(self.table[track], 0, 9)
            if not bits(mask, track, 1):
                continue
            if last_start[lane] is not None and start <= last_start[lane]:
                continue
            if start >= header.counts[lane]:
                continue
            accepted[track] = True
            last_start[lane] = start

        # Flag every masked track without an accepted list, missing tracks included
        accepted_mask = sum(1 << track for track in range(tracks) if accepted[track])
        if mask & ~accepted_mask:
            errors |= START

        # Write the backgrounds
        background_base = table_base + header.tracks
        for index in range((header.hits + 1) // 2):
            if background_base + index >= len(data):
                break
            beat = data[background_base + index]
            self.accumulator[2 * index] = bits(beat, 0, 32)
            if 2 * index + 1 < header.hits:
                self.accumulator[2 * index + 1] = bits(beat, 32, 32)

        # Write the contribution lists
        received = []
        list_base = background_base + (header.hits + 1) // 2
        for lane in range(self.lanes):
            count = 0
            for position in range(header.counts[lane]):
                if list_base + position >= len(data):
                    break
                beat = data[list_base + position]
                if bits(beat, 0, 9) >= header.hits:
                    beat = bits(beat, 0, 9)
                    errors |= HIT
                self.lists[lane][position] = beat
                count += 1
            received.append(count)
            list_base += header.counts[lane]

        # Find the list of each accepted track
        ranges = {}
        for lane in range(self.lanes):
            owners = [track for track in range(lane, tracks, self.lanes) if accepted[track]]
            for order, track in enumerate(owners):
                begin = bits(self.table[track], 0, 9)
                if order + 1 < len(owners):
                    end = bits(self.table[owners[order + 1]], 0, 9)
                else:
                    end = header.counts[lane]
                if end - begin > LIST_LIMIT:
                    errors |= RING
                ranges[track] = (lane, begin, min(end, received[lane]))
                self.list_ends[track] = end

        # Load pion yields in stream order
        for lane in range(self.lanes):
            for track in range(lane, tracks, self.lanes):
                if track in ranges:
                    self.apply(ranges[track], None, PION)

        hypothesis = [PION] * tracks
        gain = [0] * tracks
        flips = []
        passes = 0

        # Run the passes
        if tracks > 0:
            for number in range(1, pass_limit + 1):
                passes = number
                best = None
                leaders = 0
                for track in range(tracks):
                    if not present[track]:
                        continue
                    candidate = self.evaluate(track, hypothesis[track], ranges.get(track))
                    if best is not None and candidate[0] == best[0]:
                        leaders += 1
                    if best is None or candidate[0] > best[0]:
                        best = (candidate[0], track, candidate[1])
                        leaders = 1
                if leaders > 1:
                    self.coverage["track_tie"] += 1
                if best is None or best[0] < threshold:
                    break
                if best[0] == threshold:
                    self.coverage["threshold_equal"] += 1

                best_gain, track, code = best
                flips.append((track, hypothesis[track], code, best_gain))
                if sat24(gain[track] + best_gain) != gain[track] + best_gain:
                    self.coverage["result_gain_saturated"] += 1
                gain[track] = sat24(gain[track] + best_gain)
                old = hypothesis[track]
                hypothesis[track] = code

                # Keep the last permitted flip but skip its update, because no pass reads it
                if number == pass_limit:
                    self.coverage["last_flip_recorded"] += 1
                    break
                if track in ranges and track not in self.skipped_updates:
                    self.apply(ranges[track], old, code)
                elif track not in ranges and track in self.unaccepted_updates and track in self.list_ends:
                    lane = track % self.lanes
                    stale = (lane, bits(self.table[track], 0, 9), min(self.list_ends[track], header.counts[lane]))
                    self.coverage["unaccepted_update"] += 1
                    self.apply(stale, old, code)

        # Form the result words
        format_error = 1 if errors & FORMAT_ERRORS else 0
        words = []
        for track in range(tracks):
            word = gain[track] & 0xFFFFFF
            word |= hypothesis[track] << 24
            word |= (0 if present[track] else 1) << 27
            word |= format_error << 28
            words.append((word, track == tracks - 1))
        if tracks == 0:
            words.append(((NO_TRACK << 24) | (format_error << 28), True))

        return EventResult(words, passes, flips, errors, stated, self.coverage)

    def apply(self, span, old, new):
        lane, begin, end = span
        for position in range(begin, end):
            beat = self.lists[lane][position]
            hit = bits(beat, 0, 9)
            yields = yields_of(beat)
            delta = yields[new] - (yields[old] if old is not None else 0)
            total = self.accumulator[hit] + (delta << 13)
            if total > WORD_MAX:
                self.coverage["accumulator_clamp_high"] += 1
            if total < 0:
                self.coverage["accumulator_clamp_low"] += 1
            self.accumulator[hit] = clamp32(total)

    def evaluate(self, track, current, span):
        codes = alternatives(current)
        sums = [0] * 4

        # Sum the deltas over the list
        if span is not None:
            lane, begin, end = span
            for position in range(begin, end):
                beat = self.lists[lane][position]
                mu = self.accumulator[bits(beat, 0, 9)]
                yields = yields_of(beat)
                if mu == 0:
                    self.coverage["mu_clamped"] += 1
                log_mu = ln_fixed(clamp1(mu))
                for slot, code in enumerate(codes):
                    value = mu - (yields[current] << 13) + (yields[code] << 13)
                    if value < 1:
                        self.coverage["log_clamp_low"] += 1
                    if value > WORD_MAX:
                        self.coverage["log_clamp_high"] += 1
                    forced = self.forced_steps.get((lane, slot), 0)
                    total = sums[slot] + ln_fixed(clamp1(value), forced) - log_mu
                    if total > SUM_MAX:
                        self.coverage["sum_saturated_high"] += 1
                    if total < SUM_MIN:
                        self.coverage["sum_saturated_low"] += 1
                    sums[slot] = sat24(total)

        # Subtract the total-yield term
        totals = yields_of(self.table[track])
        best = None
        leaders = 0
        for slot, code in enumerate(codes):
            total = sums[slot] - ((totals[code] - totals[current]) << 10)
            if sat24(total) != total:
                self.coverage["gain_saturated"] += 1
            slot_gain = sat24(total)
            if best is not None and slot_gain == best[0]:
                leaders += 1
            if best is None or slot_gain > best[0]:
                best = (slot_gain, code)
                leaders = 1
        if leaders > 1:
            self.coverage["code_tie"] += 1
        return best


def run_events(events, lanes=LANES):
    engine = Engine(lanes)
    return [engine.run(beats, threshold, pass_limit) for beats, threshold, pass_limit in events]
