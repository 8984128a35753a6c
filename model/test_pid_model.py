# Reference model self-test

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pid_model as model
from pid_model import ELECTRON, MUON, PION, KAON, PROTON

ONE = 1 << 24
EQUAL_TOTALS = [40, 40, 40, 40, 40]


def pack(low, values):
    word = low & 0x1FF
    for code, value in enumerate(values):
        word |= value << (9 + 11 * code)
    return word


def stream(tracks, backgrounds, header=None, cut=None, extra=()):
    """Tracks are (totals, entries) with optional mask and start; entries are (hit, yields)."""
    lists = [[], []]
    table = []
    mask = 0
    for number, track in enumerate(tracks):
        totals, entries = track[0], track[1]
        lane = number % 2
        start = track[3] if len(track) > 3 and track[3] is not None else len(lists[lane])
        table.append(pack(start, totals))
        if (track[2] if len(track) > 2 and track[2] is not None else bool(entries)):
            mask |= 1 << number
        lists[lane].extend(pack(hit, values) for hit, values in entries)

    fields = {"tracks": len(tracks), "hits": len(backgrounds), "c0": len(lists[0]), "c1": len(lists[1]), "c2": 0}
    fields.update(header or {})
    first = fields["tracks"] | fields["hits"] << 8 | fields["c0"] << 18 | fields["c1"] << 28 | fields["c2"] << 38
    padded = list(backgrounds) + [0]
    pairs = [padded[index] | padded[index + 1] << 32 for index in range(0, len(backgrounds), 2)]

    data = [first, mask] + table + pairs + lists[0] + lists[1] + list(extra)
    if cut is not None:
        data = data[:cut]
    return [(word, index == len(data) - 1) for index, word in enumerate(data)]


def run(beats, threshold=1, pass_limit=6, engine=None):
    return (engine or model.Engine()).run(beats, threshold, pass_limit)


def kaon_track(first_hit, count=4):
    return ([60, 60, 10, 12, 60], [(first_hit + index, [50, 50, 100, 900, 200]) for index in range(count)])


def pion_track(first_hit, count=3):
    return ([60, 60, 10, 60, 60], [(first_hit + index, [80, 80, 300, 80, 80]) for index in range(count)])


def kaon_event():
    return stream([kaon_track(0), pion_track(4), pion_track(7)], [ONE // 8] * 12)


class LogarithmTest(unittest.TestCase):

    def test_table_ends(self):
        self.assertEqual(model.TAB[0], 0)
        self.assertEqual(model.TAB[1], 1016)
        self.assertEqual(model.TAB[32], 26573)
        self.assertEqual(model.TAB[63], 44912)
        self.assertEqual(model.TAB[64], 45426)

    def test_at_one(self):
        self.assertEqual(model.ln_fixed(1), -68139)

    def test_at_one_photon(self):
        self.assertEqual(model.ln_fixed(ONE), 0)

    def test_at_maximum(self):
        self.assertEqual(model.ln_fixed((1 << 32) - 1), 22712)

    def test_interior_points(self):
        self.assertEqual(model.ln_fixed(3 << 23), 1660)
        self.assertEqual(model.ln_fixed(ONE + (1 << 17)), 31)
        self.assertEqual(model.ln_fixed(0x01234567), 528)
        self.assertEqual(model.ln_fixed(2047 << 13), -3)

    def test_truncates_toward_minus_infinity(self):
        self.assertEqual(model.ln_fixed(1 << 23), -2840)

    def test_against_math_log(self):
        generator = random.Random(7)
        samples = [1, 2, 3, ONE - 1, ONE, ONE + 1, (1 << 32) - 1]
        samples += [int(2 ** generator.uniform(0, 32)) for _ in range(3000)]
        for x in samples:
            x = min(max(x, 1), (1 << 32) - 1)
            error = math.log(x / ONE) * 4096 - model.ln_fixed(x)
            self.assertTrue(-0.15 < error < 1.25, "x = %d, error %.3f" % (x, error))

    def test_rejects_zero(self):
        with self.assertRaises(ValueError):
            model.ln_fixed(0)

    def test_forced_step_bits(self):
        self.assertEqual(model.ln_fixed(ONE + (7 << 17)), 217)
        self.assertEqual(model.ln_fixed(ONE + (7 << 17), 2), 218)
        self.assertEqual(model.ln_fixed(ONE + (5 << 17), 2), 156)
        self.assertEqual(model.ln_fixed(ONE + (11 << 17), 2), 337)

    def test_forced_steps_reach_one_lane_and_slot(self):
        plain = run(kaon_event(), 0, 1).flips
        other_lane = model.Engine(forced_steps={(1, 2): 0x3FF}).run(kaon_event(), 0, 1).flips
        kaon_slot = model.Engine(forced_steps={(0, 2): 0x3FF}).run(kaon_event(), 0, 1).flips
        self.assertEqual(plain, [(0, PION, KAON, 17248)])
        self.assertEqual(other_lane, plain)
        self.assertEqual(kaon_slot, [(0, PION, KAON, 17448)])


class ArithmeticTest(unittest.TestCase):

    def test_clamps(self):
        self.assertEqual(model.clamp1(0), 1)
        self.assertEqual(model.clamp1(-5), 1)
        self.assertEqual(model.clamp1((1 << 32) + 5), (1 << 32) - 1)
        self.assertEqual(model.clamp32(-1), 0)
        self.assertEqual(model.clamp32(1 << 33), (1 << 32) - 1)

    def test_sat24(self):
        self.assertEqual(model.sat24(1 << 23), (1 << 23) - 1)
        self.assertEqual(model.sat24(-(1 << 23) - 1), -(1 << 23))
        self.assertEqual(model.sat24(-5), -5)

    def test_loading_clamps_high(self):
        engine = model.Engine()
        track = ([40] * 5, [(0, [0, 0, 2047, 0, 0]), (1, [0, 0, 2047, 0, 0])])
        run(stream([track], [0xFFFFF000, 0x00001000]), engine=engine)
        self.assertEqual(engine.accumulator[0], (1 << 32) - 1)
        self.assertEqual(engine.accumulator[1], 0x00001000 + (2047 << 13))

    def test_update_clamps_at_zero(self):
        engine = model.Engine()
        heavy = ([0, 2047, 2047, 2047, 2047], [(0, [0, 2047, 2047, 2047, 2047])] * 300)
        result = run(stream([heavy], [0xFFFF0000]), 0, 2, engine)
        self.assertEqual([flip[:3] for flip in result.flips], [(0, PION, ELECTRON), (0, ELECTRON, MUON)])
        self.assertEqual(engine.accumulator[0], 0)
        self.assertEqual(result.flips[1][3], 8388607 - (2047 << 10))

    def test_zero_background_clamps_to_one(self):
        track = (EQUAL_TOTALS, [(0, [0, 0, 0, 2047, 0])])
        result = run(stream([track], [0]))
        self.assertEqual(result.flips[0], (0, PION, KAON, -3 + 68139))

    def test_sum_saturates_high_and_gain_adds_saturated(self):
        track = ([100, 100, 0, 0, 2047], [(hit, [0, 0, 0, 1, 2047]) for hit in range(300)])
        result = run(stream([track], [0] * 300), 0, 2)
        self.assertEqual(result.flips, [(0, PION, KAON, 8388607), (0, KAON, PROTON, 8388607 - (2047 << 10))])
        self.assertEqual(result.words[0][0] & 0xFFFFFF, 0x7FFFFF)

    def test_result_gain_saturates_low(self):
        entries = []
        for hit in range(70):
            entries += [(hit, [0, 0, 2047, 0, 0]), (hit, [2047, 0, 0, 0, 0])]
        result = run(stream([(EQUAL_TOTALS, entries)], [0] * 70), -(1 << 23), 2)
        self.assertEqual(result.flips, [(0, PION, ELECTRON, -4570720), (0, ELECTRON, PION, -4570720)])
        self.assertEqual(result.words[0][0] & 0xFFFFFF, 0x800000)

    def test_sum_saturates_low(self):
        track = (EQUAL_TOTALS, [(hit, [0, 0, 2047, 0, 0]) for hit in range(300)])
        result = run(stream([track], [0] * 300), -(1 << 23), 1)
        self.assertEqual(result.flips, [(0, PION, ELECTRON, -(1 << 23))])

    def test_gain_saturates(self):
        track = ([40, 40, 2047, 0, 40], [(hit, [0, 0, 0, 2047, 0]) for hit in range(200)])
        result = run(stream([track], [0] * 200), 0, 1)
        self.assertEqual(result.flips, [(0, PION, KAON, 8388607)])

    def test_exact_sum_over_full_lane(self):
        track = (EQUAL_TOTALS, [(hit, [0, 0, 0, 1024, 0]) for hit in range(512)])
        result = run(stream([track], [ONE] * 512), 1, 1)
        self.assertEqual(result.flips, [(0, PION, KAON, 512 * 1660)])


class SelectionTest(unittest.TestCase):

    def test_tie_between_codes_takes_lower(self):
        track = ([20, 20, 10, 20, 20], [(hit, [900, 900, 100, 900, 900]) for hit in range(4)])
        result = run(stream([track], [ONE // 10] * 4), 1, 1)
        self.assertEqual(result.flips[0][:3], (0, PION, ELECTRON))

    def test_tie_between_tracks_takes_lower(self):
        slow = pion_track(0, 20)
        late = ([20, 40, 8, 40, 20], [(hit, [0, 0, 100, 0, 900]) for hit in range(20, 24)])
        early = ([20, 40, 8, 40, 40], [(hit, [900, 0, 100, 0, 0]) for hit in range(24, 28)])
        result = run(stream([slow, late, early], [ONE // 10] * 28), 1, 2)
        self.assertEqual([flip[:3] for flip in result.flips], [(1, PION, PROTON), (2, PION, ELECTRON)])
        self.assertEqual(result.flips[0][3], result.flips[1][3])

    def test_threshold_equal_flips(self):
        gain = run(kaon_event(), -(1 << 23), 1).flips[0][3]
        result = run(kaon_event(), gain, 6)
        self.assertEqual(result.passes, 2)
        self.assertEqual(result.flips, [(0, PION, KAON, gain)])

    def test_threshold_stop(self):
        gain = run(kaon_event(), -(1 << 23), 1).flips[0][3]
        result = run(kaon_event(), gain + 1, 6)
        self.assertEqual((result.passes, result.flips), (1, []))
        self.assertTrue(all(word == PION << 24 for word, _ in result.words))

    def test_pass_limit_zero(self):
        result = run(kaon_event(), 0, 0)
        self.assertEqual((result.passes, result.flips), (0, []))
        self.assertEqual([word for word, _ in result.words], [PION << 24] * 3)

    def test_pass_limit_one_returns_kaon(self):
        loaded = model.Engine()
        run(kaon_event(), 0, 0, loaded)
        engine = model.Engine()
        result = run(kaon_event(), 0, 1, engine)
        self.assertEqual(result.passes, 1)
        self.assertEqual(result.flips[0][:3], (0, PION, KAON))
        self.assertEqual(result.words[0], (KAON << 24 | result.flips[0][3], False))
        self.assertEqual(engine.accumulator, loaded.accumulator)

    def test_pass_limit_six(self):
        tracks = [kaon_track(4 * number) for number in range(8)]
        beats = stream(tracks, [ONE // 8] * 32)
        six = run(beats, 0, 6)
        seven = run(beats, 0, 7)
        self.assertEqual((six.passes, len(six.flips)), (6, 6))
        self.assertEqual(six.flips, seven.flips[:6])

    def test_update_uses_new_minus_old(self):
        first = ([60, 60, 10, 10, 60], [(0, [0, 0, 100, 900, 0])])
        second = ([60, 60, 10, 60, 60], [(0, [0, 0, 100, 0, 0])])
        engine = model.Engine()
        run(stream([first, second], [ONE]), 1, 2, engine)
        self.assertEqual(engine.accumulator[0], ONE + (200 << 13) + (800 << 13))

    def test_flip_without_accepted_list_changes_nothing(self):
        # Track 1 owns hit 0 in the first event; in the second its start is 0 and its mask bit 0, and
        # track 3 owns that entry, whose electron yield lies 100 above its pion yield
        owner = ([60, 60, 10, 60, 60], [(0, [0, 0, 100, 0, 0])])
        unmasked = ([0, 60, 60, 60, 60], [], False, 0)
        for replay, expected in (((), ONE + (100 << 13)), ({1}, ONE + (200 << 13))):
            engine = model.Engine(unaccepted_updates=replay)
            run(stream([pion_track(4), owner], [ONE] * 8), 1, 1, engine)
            result = run(stream([pion_track(4), unmasked, ([60] * 5, []), ([60] * 5, [(0, [200, 0, 100, 0, 0])])], [ONE] * 8), -(1 << 23), 2, engine)
            self.assertEqual([flip[:3] for flip in result.flips][0], (1, PION, ELECTRON))
            self.assertEqual(engine.accumulator[0], expected)


class StreamTest(unittest.TestCase):

    def test_zero_track_event(self):
        engine = model.Engine()
        before = run(kaon_event(), 0, 6, engine)
        empty = run(stream([], []), 0, 6, engine)
        after = run(kaon_event(), 0, 6, engine)
        self.assertEqual(empty.words, [(0x07000000, True)])
        self.assertEqual((empty.passes, empty.errors), (0, 0))
        self.assertEqual(after.words, before.words)

    def test_full_lane_with_last_tracks_empty(self):
        tracks = [(EQUAL_TOTALS, [(hit, [0, 0, 0, 1024, 0]) for hit in range(512)])]
        tracks += [(EQUAL_TOTALS, [])] * 63
        beats = stream(tracks, [ONE] * 512)
        self.assertTrue(all(beat[0] & 0x1FF == 0 for beat in beats[2:66]))
        result = run(beats, 1, 1)
        self.assertEqual(result.flips, [(0, PION, KAON, 512 * 1660)])
        self.assertEqual(result.errors, model.RING)

    def test_empty_tracks_ahead_of_full_lane(self):
        tracks = [(EQUAL_TOTALS, [])] * 62
        tracks += [(EQUAL_TOTALS, [(hit, [0, 0, 0, 1024, 0]) for hit in range(512)])]
        beats = stream(tracks, [ONE] * 512)
        self.assertTrue(all(beat[0] & 0x1FF == 0 for beat in beats[2:65]))
        result = run(beats, 1, 1)
        self.assertEqual(result.flips, [(62, PION, KAON, 512 * 1660)])

    def test_ring_limit(self):
        for length, errors in ((model.LIST_LIMIT, 0), (model.LIST_LIMIT + 1, model.RING)):
            track = (EQUAL_TOTALS, [(hit % 512, [0, 0, 100, 0, 0]) for hit in range(length)])
            self.assertEqual(run(stream([track], [ONE] * 512)).errors, errors)

    def test_hit_index_at_or_above_count(self):
        clean = run(stream([kaon_track(0)], [ONE // 8] * 4))
        entries = kaon_track(0)[1] + [(4, [2047, 0, 0, 2047, 0]), (511, [0, 2047, 0, 0, 2047])]
        result = run(stream([(kaon_track(0)[0], entries)], [ONE // 8] * 4))
        self.assertEqual(result.errors, model.HIT)
        self.assertEqual(result.flips, clean.flips)
        self.assertEqual(result.words[0][0], clean.words[0][0] | 1 << 28)

    def test_tlast_on_first_header_beat(self):
        result = run([(kaon_event()[0][0], True)])
        self.assertEqual(result.words, [(0x17000000, True)])
        self.assertEqual((result.errors, result.passes), (model.SHORT, 0))

    def test_tlast_in_track_table(self):
        beats = kaon_event()[:3]
        beats[-1] = (beats[-1][0], True)
        result = run(beats, 0)
        self.assertEqual(result.errors, model.SHORT | model.START)
        self.assertEqual([word >> 24 for word, _ in result.words], [0x12, 0x1A, 0x1A])
        self.assertEqual([word & 0xFFFFFF for word, _ in result.words], [0, 0, 0])

    def test_tlast_in_backgrounds(self):
        tracks = [([60, 60, 10, 6, 60], [(0, [0, 0, 100, 900, 0])]), pion_track(1)]
        beats = stream(tracks, [ONE] * 6, cut=5)
        result = run(beats, 0, 1)
        self.assertEqual(result.errors, model.SHORT)
        self.assertEqual(result.flips, [(0, PION, KAON, 4 << 10)])

    def test_tlast_in_list_keeps_received_part(self):
        full = [kaon_track(0, 6), pion_track(6)]
        kept = [kaon_track(0, 4), pion_track(6)]
        cut = stream(full, [ONE // 8] * 10, cut=2 + 2 + 5 + 4)
        engine = model.Engine()
        run(stream(full, [ONE // 8] * 10), 0, 1, engine)
        short = run(cut, 0, 1, engine)
        reference = run(stream([(full[0][0], kept[0][1]), pion_track(6, 0)], [ONE // 8] * 10), 0, 1)
        self.assertEqual(short.errors, model.SHORT)
        self.assertEqual(short.flips, reference.flips)

    def test_extra_beats_dropped(self):
        clean = run(kaon_event())
        result = run(kaon_event()[:-1] + [(kaon_event()[-1][0], False), (1, False), (0x1FF, True)])
        self.assertEqual(result.errors, model.LONG)
        self.assertEqual(result.flips, clean.flips)

    def test_counts_above_maxima(self):
        self.assertEqual(model.decode_header(70 | 600 << 8).tracks, 64)
        self.assertEqual(model.decode_header(600 << 8).hits, 512)
        self.assertEqual(model.decode_header(1000 << 28).counts, [0, 512])
        for header in (70, 600 << 8, 1000 << 18, 1000 << 28, 1 << 38):
            self.assertEqual(model.decode_header(header).errors, model.COUNT)
        clean = run(kaon_event())
        result = run(stream([kaon_track(0), pion_track(4), pion_track(7)], [ONE // 8] * 12, {"c2": 2}))
        self.assertEqual(result.errors, model.COUNT)
        self.assertEqual(result.flips, clean.flips)

    def test_rejected_start(self):
        tracks = [kaon_track(0, 2), pion_track(4, 2), ([60, 60, 10, 60, 60], kaon_track(2, 2)[1], None, 0)]
        result = run(stream(tracks, [ONE // 8] * 8), 0, 1)
        merged = run(stream([kaon_track(0, 4), pion_track(4, 2), (tracks[2][0], [])], [ONE // 8] * 8), 0, 1)
        self.assertEqual(result.errors, model.START)
        self.assertEqual(result.flips, merged.flips)
        beyond = [kaon_track(0, 2), pion_track(4, 2), (EQUAL_TOTALS, [], True, 300)]
        self.assertEqual(run(stream(beyond, [ONE // 8] * 8)).errors, model.START)

    def test_missing_beat_rules(self):
        with self.assertRaises(ValueError):
            run([(0, False)])
        with self.assertRaises(ValueError):
            run([(0, True), (0, True)])


if __name__ == "__main__":
    unittest.main(verbosity=2)
