import heapq
import os
import sys
import unittest
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import cycles
import gen_cases
import henc
import lz77
from henc import DEFAULT_SETTINGS, Settings


def random_tokens(seed, count, match_rate=0.3, last=True):
    rng = gen_cases.Random(seed)
    source = gen_cases.Source(rng)
    shape = gen_cases.random_shape(rng, 120, 12, match_rate)
    tokens = source.tokens(shape, count)
    if last:
        tokens[-1] = gen_cases.with_last(tokens[-1])
    return tokens


def stream_bytes(words):
    return henc.words_bytes(words)


class TokenCheck(unittest.TestCase):
    def test_well_formed(self):
        self.assertIsNone(henc.malformed_reason(lz77.literal_token(0)))
        self.assertIsNone(henc.malformed_reason(lz77.literal_token(255, last=1)))
        self.assertIsNone(henc.malformed_reason(lz77.match_token(258, 32768)))
        self.assertIsNone(henc.malformed_reason(lz77.match_token(3, 1)))
        self.assertIsNone(henc.malformed_reason(lz77.pack_token(284, 30, 29, 8191)))

    def test_every_rule(self):
        expected = {
            "symbol": 4, "length_extra": 2,
            "distance_code": 2, "distance_extra": 2, "reserved": 6,
        }
        found = {}
        for token in gen_cases.malformed_tokens():
            reason = henc.malformed_reason(token)
            self.assertIsNotNone(reason, hex(token))
            found[reason] = found.get(reason, 0) + 1
        self.assertEqual(found, expected)

    def test_stale_literal_fields(self):
        for token in gen_cases.stale_literals():
            self.assertIsNone(henc.malformed_reason(token), hex(token))
        self.assertEqual(henc.malformed_reason(lz77.pack_token(65, 31, 31, 0x1FFF, reserved=1)), "reserved")
        tokens = random_tokens(13, 500)
        clean = [token & ~(0x7FFFFF << 9) if token & 0x1FF < 256 else token for token in tokens]
        self.assertNotEqual(clean, tokens)
        self.assertEqual(henc.encode(tokens), henc.encode(clean))

    def test_extra_bit_limits(self):
        for symbol in range(257, 286):
            bits = lz77.length_extra_bits(symbol)
            self.assertIsNone(henc.malformed_reason(lz77.pack_token(symbol, (1 << bits) - 1, 0)))
            if bits < 5:
                self.assertEqual(henc.malformed_reason(lz77.pack_token(symbol, 1 << bits, 0)), "length_extra")
        for code in range(30):
            bits = lz77.distance_extra_bits(code)
            self.assertIsNone(henc.malformed_reason(lz77.pack_token(257, 0, code, (1 << bits) - 1)))
            if bits < 13:
                self.assertEqual(henc.malformed_reason(lz77.pack_token(257, 0, code, 1 << bits)), "distance_extra")

    def test_length_and_distance_coding(self):
        for length in range(3, 259):
            symbol, extra = lz77.length_symbol(length)
            self.assertEqual(lz77.token_length(lz77.pack_token(symbol, extra)), length)
        for distance in (1, 2, 4, 5, 6, 192, 193, 24577, 32768):
            code, extra = lz77.distance_code(distance)
            self.assertEqual(lz77.token_distance(lz77.pack_token(257, 0, code, extra)), distance)


class CostEstimate(unittest.TestCase):
    def test_lg8(self):
        self.assertEqual(henc.lg8(1), 0)
        self.assertEqual(henc.lg8(2), 8)
        self.assertEqual(henc.lg8(3), 13)
        self.assertEqual(henc.lg8(5), 19)
        self.assertEqual(henc.lg8(15), 31)
        self.assertEqual(henc.lg8(2049), 88)
        self.assertEqual(henc.lg8(65535), 127)

    def test_trial_length(self):
        self.assertEqual(henc.trial_length(2049, 1), 11)
        self.assertEqual(henc.trial_length(8, 8), 1)
        self.assertEqual(henc.trial_length(3, 1), 2)
        self.assertEqual(henc.trial_length(257, 64), 2)
        self.assertEqual(henc.trial_length(257, 63), 3)

    def test_run_cost_by_hand(self):
        counts = henc.Counts()
        for token in [lz77.literal_token(65)] * 3 + [lz77.match_token(3, 1)]:
            counts.add_token(token)
        # N' = 5: 65 x3 L=1, 257 x1 L=3, EOB L=3; D = 1: code 0 L=1; z = 4
        self.assertEqual(henc.run_cost(counts, Settings(1, 1, 10, 2)), 3 + 3 + 3 + 1 + 10 + 2 * 4)

    def test_worst_cost_bound(self):
        counts = henc.Counts()
        for symbol in range(256):
            for _ in range(4):
                counts.add_token(lz77.pack_token(symbol))
        for code in range(30):
            counts.add_token(lz77.pack_token(257, 0, code))
        self.assertLess(henc.run_cost(counts, Settings(1, 1, 65535, 255)), 1 << 18)


class SplitSearch(unittest.TestCase):
    def test_tie_keeps_longer_block(self):
        spans = self._split({(0, 0): 5, (1, 1): 5, (0, 1): 10})
        self.assertEqual(spans, [(0, 1)])
        spans = self._split({(0, 0): 5, (1, 1): 4, (0, 1): 10})
        self.assertEqual(spans, [(0, 0), (1, 1)])

    def test_three_windows_backtrack(self):
        table = {(0, 0): 3, (1, 1): 9, (2, 2): 4, (0, 1): 12, (1, 2): 20, (0, 2): 20}
        # best(0)=3, best(1)=min(12, 3+9)=12 keeps (0..1), best(2)=min(20, 3+20, 12+4)=16
        self.assertEqual(self._split(table), [(0, 1), (2, 2)])

    def _split(self, table):
        windows = 1 + max(last for _, last in table)
        saved = henc.run_cost
        calls = {}

        def fake(counts, settings):
            key = (counts.tokens_first, counts.tokens_last)
            calls[key] = True
            return table[key]

        class Tagged(henc.Counts):
            __slots__ = ("tokens_first", "tokens_last")

            def __add__(self, other):
                result = Tagged()
                result.tokens_first = self.tokens_first if self.tokens_first is not None else other.tokens_first
                result.tokens_last = other.tokens_last
                return result

            def __sub__(self, other):
                result = Tagged()
                result.tokens_first = other.tokens_last + 1 if other.tokens_last is not None else 0
                result.tokens_last = self.tokens_last
                return result

        def tagged(index):
            counts = Tagged()
            counts.tokens_first = index
            counts.tokens_last = index
            return counts

        saved_counts = henc.Counts
        try:
            henc.run_cost = fake

            def empty():
                counts = Tagged()
                counts.tokens_first = None
                counts.tokens_last = None
                return counts

            henc.Counts = empty
            spans, _ = henc.split_search([tagged(index) for index in range(windows)], DEFAULT_SETTINGS)
        finally:
            henc.run_cost = saved
            henc.Counts = saved_counts
        self.assertEqual(len(calls), windows * (windows + 1) // 2)
        return spans

    def test_split_disabled(self):
        # 16 symbols of 16 each per window: split 2 x 1187 bits against 2804 for one block
        windows = [[lz77.literal_token(symbol) for symbol in range(base, base + 16) for _ in range(16)] for base in (0, 16)]
        self.assertEqual(gen_cases.group_spans(windows), ((0, 0), (1, 1)))
        self.assertEqual(gen_cases.group_spans(windows, DEFAULT_SETTINGS._replace(split_enable=0)), ((0, 1),))


class CodeConstruction(unittest.TestCase):
    def test_leaf_wins_ties(self):
        lengths, info = henc.build_lengths([1, 1, 2, 2], 15)
        self.assertEqual(lengths, [2, 2, 2, 2])
        self.assertFalse(info.limit_acted)

    def test_sorted_dealing(self):
        lengths, _ = henc.build_lengths([5, 0, 1, 1, 2], 15)
        # sorted (1,2) (1,3) (2,4) (5,0): depths 1, 2, 3, 3
        self.assertEqual(lengths, [1, 0, 3, 3, 2])

    def test_equal_weights_deal_by_symbol(self):
        lengths, _ = henc.build_lengths([1, 1, 1], 15)
        # sorted (1,0) (1,1) (1,2): the heaviest end is symbol 2
        self.assertEqual(lengths, [2, 2, 1])

    def test_added_symbols(self):
        lengths, info = henc.build_lengths([0] * 30, 15)
        self.assertEqual(lengths[:2], [1, 1])
        self.assertEqual(info.added, (0, 1))
        lengths, info = henc.build_lengths([7] + [0] * 29, 15)
        self.assertEqual(lengths[:2], [1, 1])
        self.assertEqual(info.added, (1,))
        weights = [0] * 30
        weights[6] = 9
        lengths, info = henc.build_lengths(weights, 15)
        self.assertEqual((lengths[0], lengths[6]), (1, 1))
        self.assertEqual(info.added, (0,))

    def test_limit_step(self):
        weights = [1, 1, 2, 4, 8, 16, 32, 64, 128]
        lengths, info = henc.build_lengths(weights, 7)
        self.assertTrue(info.limit_acted)
        self.assertEqual(info.tree_depth, 8)
        self.assertEqual(max(lengths), 7)
        henc.check_kraft(lengths, 7)
        # tree depths 8 8 7 6 5 4 3 2 1; bl(7) = 3 after the overflow, E = 1
        self.assertEqual(info.limit_steps, 1)
        self.assertEqual(lengths, [7, 7, 7, 7, 5, 4, 3, 2, 1])

    def test_fibonacci_bound(self):
        weights = [1, 1]
        while sum(weights) < 2049:
            weights.append(weights[-1] + weights[-2])
        weights.pop()
        lengths, info = henc.build_lengths(weights, 15)
        self.assertLessEqual(sum(weights), 2049)
        self.assertLessEqual(info.tree_depth, 15)
        self.assertFalse(info.limit_acted)

    def test_optimal_without_limit(self):
        rng = gen_cases.Random(5)
        for trial in range(200):
            size = rng.between(2, 286)
            weights = [rng.below(60) if rng.below(3) else 0 for _ in range(size)]
            lengths, info = henc.build_lengths(weights, 15)
            used = [weight for weight in weights if weight] or [1, 1]
            if len(used) == 1:
                used.append(1)
            heap = list(used)
            heapq.heapify(heap)
            optimum = 0
            while len(heap) > 1:
                merged = heapq.heappop(heap) + heapq.heappop(heap)
                optimum += merged
                heapq.heappush(heap, merged)
            cost = sum(max(weight, 1 if symbol in info.added else 0) * length
                       for symbol, (weight, length) in enumerate(zip(weights, lengths)))
            self.assertEqual(cost, optimum, "trial %d" % trial)

    def test_canonical_rfc_example(self):
        codes = henc.canonical_codes([3, 3, 3, 3, 3, 2, 4, 4])
        self.assertEqual(codes, [0b010, 0b011, 0b100, 0b101, 0b110, 0b00, 0b1110, 0b1111])


class MemoryWords(unittest.TestCase):
    def test_code_table(self):
        lengths = [0] * 286
        lengths[0] = 2
        lengths[1] = 2
        lengths[256] = 1
        words = henc.code_table(lengths)
        self.assertEqual(len(words), 143)
        # codes: 256 -> 0, 0 -> 10, 1 -> 11; reversed 01 and 11
        self.assertEqual(words[0], (0b11 | 2 << 16) << 32 | (0b01 | 2 << 16))
        self.assertEqual(words[128], 1 << 16)
        self.assertTrue(all(word == 0 for index, word in enumerate(words) if index not in (0, 128)))

    def test_distance_table(self):
        entries = henc.distance_table([1, 2, 2] + [0] * 27)
        self.assertEqual(entries[:3], [1 << 15, 2 << 15 | 0b01, 2 << 15 | 0b11])

    def test_prefix_words(self):
        counts = henc.Counts()
        counts.add_token(lz77.literal_token(17))
        counts.add_token(lz77.match_token(3, 24577))
        words = henc.prefix_words(counts)
        self.assertEqual(words[1], 1 << 16)
        self.assertEqual(words[16], 1 << 16)
        self.assertEqual(words[19], 1 << (16 * 13) | 2 << (16 * 14) | 1 << (16 * 15))


class Header(unittest.TestCase):
    def test_run_length_rules(self):
        code = henc.run_length_code
        self.assertEqual(code([0] * 140), [(18, 127), (0, 0), (0, 0)])
        self.assertEqual(code([0] * 141), [(18, 127), (17, 0)])
        self.assertEqual(code([0] * 10), [(17, 7)])
        self.assertEqual(code([0] * 11), [(18, 0)])
        self.assertEqual(code([0, 0, 5]), [(0, 0), (0, 0), (5, 0)])
        self.assertEqual(code([5] * 8), [(5, 0), (16, 3), (5, 0)])
        self.assertEqual(code([5] * 4), [(5, 0), (16, 0)])
        self.assertEqual(code([5] * 3), [(5, 0), (5, 0), (5, 0)])
        self.assertEqual(code([4] * 10), [(4, 0), (16, 3), (16, 0)])
        self.assertEqual(code([4] * 9), [(4, 0), (16, 3), (4, 0), (4, 0)])
        self.assertEqual(code([4] * 11), [(4, 0), (16, 3), (16, 1)])

    def test_small_header(self):
        writer = henc.BitWriter()
        litlen = [0] * 286
        litlen[0] = 1
        litlen[256] = 1
        dist = [1, 1] + [0] * 28
        info = henc.write_header(writer, 1, litlen, dist)
        # 1, 255 zeros, 1, then distance lengths 1 1
        self.assertEqual(list(info.symbols), [(1, 0), (18, 127), (18, 106), (1, 0), (1, 0), (1, 0)])
        self.assertEqual((info.hlit, info.hdist, info.hclen), (0, 1, 14))
        self.assertEqual((info.codelen_lengths[1], info.codelen_lengths[18]), (1, 1))
        # 17 fixed bits, 18 lengths of 3 bits, 6 codes of 1 bit, two 7-bit extras
        self.assertEqual(info.bits, 17 + 54 + 6 + 14)
        self.assertEqual(writer.finish()[0] & 0x7, 0b101)


class Streams(unittest.TestCase):
    def decode(self, words):
        decoder = zlib.decompressobj(-15)
        data = decoder.decompress(stream_bytes(words)) + decoder.flush()
        self.assertTrue(decoder.eof)
        return data

    def test_round_trip_lengths(self):
        for count in (1, 2, 255, 256, 257, 2047, 2048, 2049, 4100):
            tokens = random_tokens(count, count)
            words = henc.encode(tokens)
            self.assertEqual(self.decode(words), lz77.expand(tokens))
            self.assertEqual([word[0] for word in words].count(1), 1)
            self.assertEqual(words[-1][0], 1)
            self.assertTrue(all(word[1] == 0xFF for word in words[:-1]))

    def test_keep_and_padding(self):
        for count in range(1, 40):
            words = henc.encode(random_tokens(100 + count, count))
            last, keep, data = words[-1]
            self.assertIn(keep, [(1 << bytes_) - 1 for bytes_ in range(1, 9)])
            self.assertEqual(data >> (8 * bin(keep).count("1")), 0)

    def test_groups_and_windows(self):
        encoder = henc.run_case(random_tokens(7, 2048 + 300))
        groups = encoder.streams[0].groups
        self.assertEqual([group.window_tokens for group in groups], [(256,) * 8, (256, 44)])
        self.assertEqual([group.final for group in groups], [0, 1])
        self.assertEqual(groups[-1].blocks[-1].bfinal, 1)
        self.assertTrue(all(block.bfinal == 0 for block in groups[0].blocks))

    def test_malformed_last_at_window_edge(self):
        tokens = random_tokens(9, 512, last=False) + [gen_cases.with_last(lz77.pack_token(256))]
        encoder = henc.run_case(tokens)
        self.assertEqual(encoder.streams[0].groups[0].window_tokens, (256, 256))
        self.assertEqual(encoder.streams[0].dropped, 1)

    def test_empty_group(self):
        tokens = random_tokens(10, 2048, last=False) + [gen_cases.with_last(lz77.pack_token(300))]
        encoder = henc.run_case(tokens)
        groups = encoder.streams[0].groups
        self.assertEqual(groups[1].window_tokens, ())
        self.assertEqual(groups[1].blocks[0].tokens, 0)
        self.assertEqual(groups[1].blocks[0].bfinal, 1)
        self.assertEqual(self.decode(encoder.words), lz77.expand(tokens[:-1]))

    def test_malformed_dropped(self):
        tokens = random_tokens(11, 600, last=False)
        mixed = []
        for index, token in enumerate(tokens):
            mixed.append(token)
            if index % 50 == 0:
                mixed.append(gen_cases.malformed_tokens()[index // 50])
        mixed[-1] = gen_cases.with_last(mixed[-1])
        clean = [token for token in mixed if not henc.is_malformed(token)]
        self.assertEqual(henc.encode(mixed), henc.encode(clean))

    def test_two_streams(self):
        first = random_tokens(12, 700)
        second = random_tokens(13, 300)
        words = henc.encode(first + second)
        self.assertEqual(words, henc.encode(first) + henc.encode(second))


class Events(unittest.TestCase):
    def test_settings_apply_to_later_groups(self):
        tokens = random_tokens(20, 3 * 2048)
        no_split = DEFAULT_SETTINGS._replace(split_enable=0, hdr_base=1234).to_arg()
        encoder = henc.run_case(tokens, [(3000, henc.EVENT_SETTINGS, no_split)])
        settings = [group.settings for group in encoder.streams[0].groups]
        self.assertEqual(settings[0], DEFAULT_SETTINGS)
        self.assertEqual(settings[1], DEFAULT_SETTINGS)
        self.assertEqual(settings[2].hdr_base, 1234)
        encoder = henc.run_case(tokens, [(2048, henc.EVENT_SETTINGS, no_split)])
        self.assertEqual(encoder.streams[0].groups[1].settings.hdr_base, 1234)

    def test_settings_arg(self):
        settings = Settings(enable=1, split_enable=0, hdr_base=0xBEEF, hdr_per_symbol=0x5A)
        self.assertEqual(settings.to_arg(), 0x025ABEEF)
        self.assertEqual(Settings.from_arg(settings.to_arg()), settings)

    def test_enable_rule(self):
        tokens = random_tokens(21, 3000)
        stop = DEFAULT_SETTINGS._replace(enable=0).to_arg()
        go = DEFAULT_SETTINGS.to_arg()
        henc.run_case(tokens, [(1000, henc.EVENT_SETTINGS, stop), (2048, henc.EVENT_SETTINGS, go)])
        with self.assertRaises(henc.ModelError):
            henc.run_case(tokens, [(1000, henc.EVENT_SETTINGS, stop), (2049, henc.EVENT_SETTINGS, go)])
        with self.assertRaises(henc.ModelError):
            henc.run_case(tokens, [(2048, henc.EVENT_SETTINGS, stop), (2049, henc.EVENT_SETTINGS, go)])

    def test_core_reset_abandons(self):
        first = random_tokens(22, 1500, last=False)
        second = random_tokens(23, 800)
        encoder = henc.run_case(first + second, [(0, henc.EVENT_DRAIN, 0), (1500, henc.EVENT_CORE_RESET, 0)])
        self.assertEqual(encoder.words, henc.encode(second))
        self.assertEqual(encoder.abandoned, [(0, 1500)])

    def test_core_reset_needs_drain(self):
        first = random_tokens(24, 100)
        second = random_tokens(25, 100, last=False)
        with self.assertRaises(henc.ModelError):
            henc.run_case(first + second, [(150, henc.EVENT_CORE_RESET, 0)])

    def test_ring_reset_keeps_core_settings(self):
        tokens = random_tokens(26, 3 * 2048, last=False)[:4500] + random_tokens(27, 2100)
        custom = DEFAULT_SETTINGS._replace(hdr_base=500)
        events = [(0, henc.EVENT_SETTINGS, custom.to_arg()), (100, henc.EVENT_RING_RESET, 0)]
        encoder = henc.run_case(tokens, events)
        self.assertTrue(all(group.settings == custom for group in encoder.streams[0].groups))
        events.append((4500, henc.EVENT_DRAIN, 0))
        events.append((4500, henc.EVENT_CORE_RESET, 0))
        encoder = henc.run_case(tokens, events)
        self.assertEqual(encoder.streams[0].groups[0].settings, DEFAULT_SETTINGS)


class Cases(unittest.TestCase):
    def test_committed_cases_match_generator(self):
        for name in gen_cases.CASES:
            folder = os.path.join(gen_cases.CASES_DIR, name)
            self.assertTrue(os.path.isdir(folder), "missing case %s" % name)
        self.assertEqual(gen_cases.check(list(gen_cases.CASES), gen_cases.CASES_DIR), [])

    def test_case_files_consistent(self):
        for name in gen_cases.CASES:
            folder = os.path.join(gen_cases.CASES_DIR, name)
            files = {}
            for kind in ("tokens", "expect", "events", "counts"):
                with open(os.path.join(folder, kind + ".hex")) as handle:
                    lines = handle.read().splitlines()
                self.assertEqual(lines[0], gen_cases.GENERATED)
                files[kind] = lines[1:]
            counts = [int(line, 16) for line in files["counts"]]
            self.assertEqual(counts, [len(files["tokens"]), len(files["expect"]), len(files["events"])])
            self.assertTrue(all(len(line) == 9 for line in files["tokens"]))
            self.assertTrue(all(len(line) == 19 for line in files["expect"]))
            self.assertTrue(all(len(line) == 16 for line in files["events"]))
            tokens = [int(line, 16) for line in files["tokens"]]
            events = [(int(line[:6], 16), int(line[6:8], 16), int(line[8:], 16)) for line in files["events"]]
            words = ["%01x%02x%016x" % word for word in henc.run_case(tokens, events).words]
            self.assertEqual(words, files["expect"], name)


    def test_workload_check_needs_the_largest_groups(self):
        case = gen_cases.Case("workload")
        rng = gen_cases.Random(5)
        source = gen_cases.Source(rng)
        case.settings(gen_cases.WORKLOAD_SETTINGS)
        for cut in (None, 0, 3, 6, None, 1, 0, 5, 2, 4, 0, None):
            shape = gen_cases.random_shape(rng, 180, 12, 0.2, skew=0.3)
            other = gen_cases.random_shape(rng, 180, 12, 0.2, skew=0.3)
            spans = ((0, 7),) if cut is None else gen_cases.spans_after([cut])
            shape_of = gen_cases.split_shapes(shape, other, 7 if cut is None else cut)
            case.add(gen_cases.planned_group(source, shape_of, spans, gen_cases.WORKLOAD_SETTINGS, (120, 220)))
        case.tokens[-1] = gen_cases.with_last(case.tokens[-1])
        encoder = henc.run_case(case.tokens, case.events)
        with self.assertRaisesRegex(RuntimeError, "no one-block group of 286 symbols"):
            gen_cases.check_case(case, encoder)

class CycleModel(unittest.TestCase):
    def test_estimate_at_sixteen_lanes(self):
        self.assertEqual(cycles.estimate_overhead(220, 16), 455 + 2 * 220)
        self.assertEqual(cycles.estimate_period(220, 16), 2048 + (455 + 440 + 1) // 2)

    def test_fewer_lanes_are_slower(self):
        periods = [cycles.estimate_period(220, lanes) for lanes in range(8, 17)]
        self.assertEqual(periods, sorted(periods, reverse=True))


if __name__ == "__main__":
    unittest.main()
