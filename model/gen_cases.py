#!/usr/bin/env python3
"""Writes the testbench's vector cases into tests/cases/<case>/.

Every case is a token list, an event list and the output words that the
reference model (henc.py) expects. Each stream the model produces is decoded
with zlib and compared with the LZ77 expansion of its tokens before a file is
written. The files, each starting with a `//` line that $readmemh skips:

  tokens.hex   one token a line, 9 hex digits (36 bits)
  expect.hex   one output word a line, 19 hex digits: last (1), keep (2), data (16)
  events.hex   one event a line, 16 hex digits: [63:40] token index,
               [39:32] kind, [31:0] argument
  counts.hex   token count, expected word count, event count
  summary.txt  groups, window sizes, settings and the split the model chose

An event with token index t happens before token t is offered; t equal to the
token count means after the last token. Events with one index are carried out
in file order. The kinds:

  01 SETTINGS    argument [15:0] hdr_base, [23:16] hdr_per_symbol,
                 [24] split enable, [25] enable. The bench waits until every
                 earlier token is accepted, writes the settings through the
                 ring (ring_update) and waits until the status bit "settings
                 transfer pending" is low. The model applies them to every
                 group whose first well-formed token comes later; a group that
                 is already open keeps its own copy. When they set enable = 1
                 in a core stopped with no group open at the port, the bench
                 offers the tokens from t up to the next event through the
                 write. It fails if tok_ready is high from the 2nd clk edge
                 after enable = 0 reached the core, or from the 3rd after the
                 handshake that closed the last group, until the write.
  02 DRAIN       the bench waits until every expected word up to this point
                 has arrived and the status reports idle.
  03 CORE_RESET  the bench pulses rst_n once every earlier token is accepted.
                 The stream in progress is abandoned: it has no expected
                 words, and the bench discards every word that arrives after
                 the last DRAIN and before the reset. Every case puts a DRAIN
                 before each CORE_RESET at the first token of the abandoned
                 stream, so no word of a finished stream is lost. The next
                 token starts a new stream. The core takes the ring's current
                 settings, which the model tracks; the generator checks that
                 the output does not depend on whether that transfer lands
                 before or after the first group of the new stream opens.
  04 RING_RESET  the bench pulses ring_rst_n. The ring's settings return to
                 their reset values; the core keeps its own. No output effect.
  05 SETTINGS_WAITING
                 settings as in 01, written while token t - 1, the first
                 well-formed token of a group, waits inside the block for its
                 token bank. The bench shifts the settings into the chain at an
                 earlier pause and holds the ring, keeps offering tokens, and
                 pulses ring_update at the first ring edge after the handshake
                 of token t - 1. It fails unless the settings reach the core
                 while tok_ready is still low for that wait, and unless the
                 group takes all its tokens soon after. The model treats it as
                 01, so the open group keeps its own copy. Token t - 1 may
                 instead leave no group open at the port: a malformed token
                 without last that waits alone, a last token whose group
                 waits for its bank, or a group's 2,048th well-formed token.
                 The settings then carry enable = 0, and tok_ready must stay
                 low until the SETTINGS event with enable = 1 at the same
                 index is written.

Enable. A SETTINGS event with enable = 0 stops the core at the end of the
group that is open when the settings arrive, or at once when none is open
(the stream's last group closed, or only malformed tokens since). After that
tok_ready stays low until a SETTINGS event with enable = 1. A case therefore
places the enable = 1 event no later than the index of the first token after
the open group, and at the same index when no group is open. The model raises
an error for a token offered while the core is stopped, so no case can break
this rule.

  python3 model/gen_cases.py            regenerate every case
  python3 model/gen_cases.py workload   regenerate one case
  python3 model/gen_cases.py --check    regenerate into a temporary folder and
                                        fail if the committed files differ
"""

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import henc
import lz77
from henc import DEFAULT_SETTINGS, GROUP_TOKENS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATED = "// generated by model/gen_cases.py"
MASK64 = (1 << 64) - 1


# RANDOM NUMBERS

class Random:
    """xorshift64*, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D) & MASK64 or 1

    def next64(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & MASK64

    def below(self, bound):
        return (self.next64() >> 11) % bound

    def uniform(self):
        return (self.next64() >> 11) / float(1 << 53)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]

    def sample(self, pool, count):
        items = list(pool)
        self.shuffle(items)
        return items[:count]


class Weighted:
    def __init__(self, pairs):
        self.items = [item for item, weight in pairs if weight > 0]
        self.cumulative = []
        total = 0
        for _, weight in pairs:
            if weight > 0:
                total += weight
                self.cumulative.append(total)
        self.total = total

    def draw(self, rng):
        point = rng.below(self.total)
        low, high = 0, len(self.cumulative) - 1
        while low < high:
            middle = (low + high) // 2
            if self.cumulative[middle] > point:
                high = middle
            else:
                low = middle + 1
        return self.items[low]


# TOKEN SOURCE

class Shape:
    """Symbol statistics of a stretch of tokens."""

    def __init__(self, literals, match_rate=0.0, lengths=(), codes=()):
        self.literals = Weighted(literals)
        self.match_rate = match_rate
        self.lengths = Weighted(lengths) if lengths else None
        self.codes = list(codes)


def ranked(rng, symbols, skew):
    """Weights falling with rank as 1 / (rank + 1)^skew, in random symbol order."""
    order = rng.sample(symbols, len(symbols))
    return [(symbol, int(4000 / (rank + 1) ** skew) + 1) for rank, symbol in enumerate(order)]


def random_shape(rng, literal_count, length_count, match_rate, skew=0.4, literal_pool=range(256),
                 length_pool=range(257, 286), code_pool=range(30)):
    literals = ranked(rng, rng.sample(literal_pool, literal_count), skew)
    lengths = ranked(rng, rng.sample(length_pool, length_count), skew) if length_count else ()
    codes = ranked(rng, list(code_pool), 0.7)
    return Shape(literals, match_rate, lengths, codes)


class Source:
    def __init__(self, rng, stale=True):
        self.rng = rng
        # Stale fields have their own generator, so the symbols do not depend on them.
        self.stale = Random(rng.state) if stale else None
        self.history = 0

    def new_stream(self):
        self.history = 0

    def literal(self, byte):
        self.history += 1
        return lz77.literal_token(byte) | self.stale_fields()

    def stale_fields(self):
        """Random bits [31:9] on half of the literals, which the block ignores."""
        if self.stale is None or self.stale.below(2):
            return 0
        return (self.stale.next64() & 0x7FFFFF) << 9

    def match(self, symbol, code):
        rng = self.rng
        extra_bits = lz77.length_extra_bits(symbol)
        extra_top = (1 << extra_bits) - 1
        if symbol == 284:
            extra_top = 30
        length_extra = rng.between(0, extra_top)
        reach = min(self.history, lz77.HISTORY_LIMIT)
        base = lz77.DISTANCE_BASE[code]
        distance_top = min((1 << lz77.distance_extra_bits(code)) - 1, reach - base)
        distance_extra = rng.between(0, distance_top)
        token = lz77.pack_token(symbol, length_extra, code, distance_extra)
        self.history += lz77.token_length(token)
        return token

    def draw(self, shape):
        rng = self.rng
        if shape.lengths is not None and self.history > 0 and rng.uniform() < shape.match_rate:
            reach = min(self.history, lz77.HISTORY_LIMIT)
            codes = [(code, weight) for code, weight in shape.codes if lz77.DISTANCE_BASE[code] <= reach]
            if codes:
                return self.match(shape.lengths.draw(rng), Weighted(codes).draw(rng))
        return self.literal(shape.literals.draw(rng))

    def tokens(self, shape, count):
        return [self.draw(shape) for _ in range(count)]


def with_last(token):
    return token | 1 << 32


# GROUP CHECKS

def group_spans(windows, settings=DEFAULT_SETTINGS):
    counts = []
    for window in windows:
        window_counts = henc.Counts()
        for token in window:
            window_counts.add_token(token)
        counts.append(window_counts)
    spans, _ = henc.split_search(counts, settings)
    return tuple(spans)


def span_used(windows, spans):
    """Used literal/length symbols (end-of-block included) of each span."""
    used = []
    for first, last in spans:
        symbols = {token & 0x1FF for window in windows[first:last + 1] for token in window}
        used.append(len(symbols | {henc.EOB}))
    return used


def planned_group(source, shapes_for_window, spans, settings=DEFAULT_SETTINGS, used_range=None,
                  attempts=40, window_count=8, last_window_tokens=256):
    """Tokens of one group whose model split equals spans, retried until it does."""
    for _ in range(attempts):
        saved = source.history
        windows = []
        for window in range(window_count):
            size = last_window_tokens if window == window_count - 1 else 256
            windows.append(source.tokens(shapes_for_window(window), size))
        chosen = group_spans(windows, settings)
        used = span_used(windows, chosen)
        if chosen == tuple(spans) and (used_range is None or all(used_range[0] <= n <= used_range[1] for n in used)):
            return [token for window in windows for token in window]
        source.history = saved
    raise RuntimeError("no group with split %s after %d attempts (last %s, used %s)" % (spans, attempts, chosen, used))


def covering_tokens(source, shape, count, cover_symbols=(), cover_codes=()):
    """count tokens drawn from shape, with every symbol of cover_symbols and every distance code of
    cover_codes at least once. A match whose distance code is beyond the history so far waits for
    a later position; None when one is left over."""
    rng = source.rng
    lengths = [symbol for symbol in cover_symbols if symbol > 256]
    required = [("literal", symbol) for symbol in cover_symbols if symbol < 256]
    required += [("match", lengths[index % len(lengths)], code) for index, code in enumerate(cover_codes)]
    required += [("match", symbol, code) for symbol, code in zip(lengths[len(cover_codes):], rng.sample(range(30), 30))]
    places = dict(zip(rng.sample(range(count), len(required)), required))
    waiting = []
    tokens = []
    for position in range(count):
        reach = min(source.history, lz77.HISTORY_LIMIT)
        ready = [item for item in waiting if lz77.DISTANCE_BASE[item[2]] <= reach]
        item = places.get(position)
        if ready:
            if item is not None:
                waiting.append(item)
            item = ready[0]
            waiting.remove(item)
        if item is None:
            tokens.append(source.draw(shape))
        elif item[0] == "literal":
            tokens.append(source.literal(item[1]))
        elif source.history > 0 and lz77.DISTANCE_BASE[item[2]] <= reach:
            tokens.append(source.match(item[1], item[2]))
        else:
            waiting.append(item)
            tokens.append(source.draw(shape))
    return None if waiting else tokens


def covered_group(source, blocks, settings=DEFAULT_SETTINGS, attempts=40):
    """Tokens of one group whose model split is the planned one.

    blocks lists (first window, last window, shape, cover) with cover a pair of symbols and
    distance codes that the block must use."""
    spans = tuple((first, last) for first, last, _, _ in blocks)
    chosen = used = None
    for _ in range(attempts):
        saved = source.history
        tokens = []
        for first, last, shape, (symbols, codes) in blocks:
            part = covering_tokens(source, shape, 256 * (last - first + 1), symbols, codes)
            if part is None:
                break
            tokens.extend(part)
        if len(tokens) == GROUP_TOKENS:
            windows = [tokens[start:start + 256] for start in range(0, GROUP_TOKENS, 256)]
            chosen = group_spans(windows, settings)
            used = span_used(windows, chosen)
            if chosen == spans:
                return tokens
        source.history = saved
    raise RuntimeError("no group with split %s after %d attempts (last %s, used %s)" % (spans, attempts, chosen, used))


def split_shapes(first, second, cut):
    """Window-to-shape map: first up to window cut, second after it."""
    def shape_of(window):
        return first if window <= cut else second
    return shape_of


def spans_after(cut_points, windows=8):
    spans = []
    start = 0
    for cut in list(cut_points) + [windows - 1]:
        spans.append((start, cut))
        start = cut + 1
    return tuple(spans)


# CASE RECORD

class Case:
    def __init__(self, name):
        self.name = name
        self.tokens = []
        self.events = []
        self.notes = []
        self.expected = []

    def add(self, tokens):
        self.tokens.extend(tokens)

    def event(self, kind, argument=0):
        self.events.append((len(self.tokens), kind, argument))

    def settings(self, settings):
        self.event(henc.EVENT_SETTINGS, settings.to_arg())

    def drain(self):
        self.event(henc.EVENT_DRAIN)

    def core_reset(self):
        self.event(henc.EVENT_CORE_RESET)

    def ring_reset(self):
        self.event(henc.EVENT_RING_RESET)

    def settings_waiting(self, settings):
        self.event(henc.EVENT_SETTINGS_WAITING, settings.to_arg())


# CASES

# The workload charges 2 bits a used symbol for a header instead of 5. With the default charge the
# estimator never splits a group into two blocks of 286 symbols, since the header of the second
# block costs more than the split saves.
WORKLOAD_SETTINGS = DEFAULT_SETTINGS._replace(hdr_per_symbol=2)
ALL_SYMBOLS = tuple(range(256)) + tuple(range(257, 286))
ALL_CODES = tuple(range(30))


def case_workload():
    case = Case("workload")
    rng = Random(11)
    source = Source(rng)
    settings = WORKLOAD_SETTINGS
    case.settings(settings)
    plan = [None, 0, "one", "halves", "window", 3, "one", "halves", "window", None, 5, None]
    for number, cut in enumerate(plan):
        if cut == "one":
            shape = random_shape(rng, 256, 29, 0.15, skew=0.8)
            group = covered_group(source, [(0, 7, shape, (ALL_SYMBOLS, ALL_CODES))], settings)
        elif cut == "halves":
            # disjoint literal, length and distance sets, so that the halves price apart
            order = rng.sample(range(256), 256)
            first = random_shape(rng, 128, 14, 0.15, literal_pool=order[:128], length_pool=range(257, 271),
                                 code_pool=range(0, 30, 2), skew=0.3)
            second = random_shape(rng, 128, 15, 0.15, literal_pool=order[128:], length_pool=range(271, 286),
                                  code_pool=range(1, 30, 2), skew=0.3)
            group = covered_group(source, [(0, 3, first, (ALL_SYMBOLS, ALL_CODES)),
                                           (4, 7, second, (ALL_SYMBOLS, ALL_CODES))], settings)
        elif cut == "window":
            # every literal once in window 0, and a skewed rest
            first = random_shape(rng, 256, 0, 0.0, skew=0.0)
            second = random_shape(rng, 256, 29, 0.15, skew=1.0)
            group = covered_group(source, [(0, 0, first, (tuple(range(256)), ())),
                                           (1, 7, second, (ALL_SYMBOLS, ALL_CODES))], settings)
        else:
            first = random_shape(rng, rng.between(150, 200), rng.between(8, 18), 0.12, skew=0.3)
            second = random_shape(rng, rng.between(150, 200), rng.between(8, 18), 0.25, skew=0.3)
            if cut is None:
                spans = ((0, 7),)
                shape_of = split_shapes(first, first, 7)
            else:
                spans = spans_after([cut])
                shape_of = split_shapes(first, second, cut)
            group = planned_group(source, shape_of, spans, settings, used_range=(120, 220))
        if number == len(plan) - 1:
            group[-1] = with_last(group[-1])
        case.add(group)
    case.notes.append("plan: %s" % plan)
    return case


def case_backpressure():
    case = Case("backpressure")
    rng = Random(23)
    source = Source(rng)

    malformed = malformed_tokens()

    def stream(length, malformed_every):
        source.new_stream()
        tokens = []
        shape = random_shape(rng, 120, 12, 0.3)
        while len(tokens) < length:
            if len(tokens) % 300 == 0:
                shape = random_shape(rng, rng.between(40, 200), rng.between(4, 20), rng.uniform() * 0.5)
            tokens.append(source.draw(shape))
            if malformed_every and rng.below(malformed_every) == 0:
                tokens.append(malformed[rng.below(len(malformed))])
        tokens[-1] = with_last(tokens[-1])
        return tokens

    case.add(stream(2600, 97))
    case.add(stream(300, 0))
    case.add(stream(1900, 211))
    case.add(stream(40, 0))
    return case


def malformed_tokens():
    """One token or more for every malformed rule of the specification."""
    pack = lz77.pack_token
    return [
        pack(256),                                # end-of-block symbol
        pack(286),                                # symbol above 285
        pack(511),
        pack(65, length_extra=1, reserved=1),     # stale literal fields and reserved bits
        pack(66, code=31, reserved=2),
        pack(67, distance_extra=1, reserved=4),
        pack(256, length_extra=3, code=31),       # end-of-block with fields set
        pack(258, length_extra=1),                # length extra too wide
        pack(265, length_extra=2),
        pack(284, code=30),                       # distance code above 29
        pack(257, code=31),
        pack(257, code=3, distance_extra=1),      # distance extra too wide
        pack(257, code=4, distance_extra=2),
        pack(257, code=29, reserved=2),           # reserved bits
        pack(97, reserved=1),
        pack(97, reserved=4),
    ]


def stale_literals():
    """Literals with length and distance fields set; every one is well-formed."""
    pack = lz77.pack_token
    return [
        pack(65, code=31),
        pack(66, length_extra=31),
        pack(67, distance_extra=0x1FFF),
        pack(68, code=29, distance_extra=1),
        pack(69, code=30),
        pack(0, 31, 31, 0x1FFF),
        pack(255, 31, 31, 0x1FFF),
        pack(97, length_extra=1),
        pack(98, code=3),
        pack(99, distance_extra=1 << 12),
    ]


def case_stream_ends():
    case = Case("stream_ends")
    rng = Random(37)
    source = Source(rng)
    shape = random_shape(rng, 160, 14, 0.25)
    malformed = malformed_tokens()

    def well_formed(count):
        return source.tokens(shape, count)

    def stream(count, last_malformed=None, malformed_at=()):
        source.new_stream()
        tokens = well_formed(count)
        for position, token in sorted(malformed_at, reverse=True):
            tokens.insert(position, token)
        if last_malformed is None:
            tokens[-1] = with_last(tokens[-1])
        else:
            tokens.append(with_last(last_malformed))
        case.add(tokens)

    # last on the first token
    stream(1)
    stream(0, last_malformed=malformed[0])
    # last at window and group edges
    stream(256)
    stream(2048)
    stream(2049)
    # last on a malformed token
    stream(300, last_malformed=malformed[3])
    stream(512, last_malformed=malformed[9])
    stream(2048, last_malformed=malformed[14])
    # short streams
    stream(2)
    stream(3)
    stream(17)
    # every malformed rule inside a stream
    positions = [(37 * (index + 1), token) for index, token in enumerate(malformed)]
    stream(900, malformed_at=positions)

    # literals with stale fields between two status reads, so the dropped count must not move
    case.drain()
    source.new_stream()
    tokens = well_formed(240)
    for position, token in enumerate(stale_literals() * 3):
        tokens.insert(8 * position + 3, token)
    tokens.append(with_last(lz77.pack_token(65, code=31)))
    case.add(tokens)
    case.drain()
    case.notes.append("last stream: literals with stale length and distance fields, ending on symbol 65 with distance code 31")
    return case


def fibonacci(count):
    weights = [1, 1]
    while len(weights) < count:
        weights.append(weights[-1] + weights[-2])
    return weights


def case_code_corners():
    case = Case("code_corners")
    rng = Random(41)
    source = Source(rng)

    # one distance code, 0: every match at distance 1
    source.new_stream()
    tokens = [source.literal(97)]
    while len(tokens) < 700:
        if rng.below(3) == 0:
            tokens.append(lz77.match_token(rng.between(3, 40), 1))
        else:
            tokens.append(source.literal(rng.between(97, 122)))
    tokens[-1] = with_last(tokens[-1])
    case.add(tokens)
    case.notes.append("stream 0: one distance code (0), symbol 1 added")

    # one distance code, 6: distances 9 to 12 only
    source.new_stream()
    tokens = [source.literal(rng.between(48, 57)) for _ in range(16)]
    while len(tokens) < 600:
        if rng.below(2) == 0:
            tokens.append(lz77.match_token(rng.between(3, 10), rng.between(9, 12)))
        else:
            tokens.append(lz77.literal_token(rng.between(48, 57)))
    tokens[-1] = with_last(tokens[-1])
    case.add(tokens)
    case.notes.append("stream 1: one distance code (6), symbol 0 added")

    # no matches, and a single literal
    case.add([lz77.literal_token(rng.between(0, 255)) for _ in range(400)] + [with_last(lz77.literal_token(7))])
    case.add([lz77.literal_token(200) for _ in range(99)] + [with_last(lz77.literal_token(200))])
    case.notes.append("stream 2: no matches; stream 3: one literal symbol")

    # end-of-block-only final block after a full group
    source.new_stream()
    shape = random_shape(rng, 150, 10, 0.2)
    case.add(source.tokens(shape, 2048) + [with_last(lz77.pack_token(256))])
    case.notes.append("stream 4: full group, then an end-of-block-only final block")

    # code-length code that needs the 7-bit limit
    lengths = {}
    odd_lengths = [length for length in range(3, 10) for _ in range(1 << (length - 3))]
    rng.shuffle(odd_lengths)
    for symbol in range(254):
        lengths[symbol] = 10 if symbol % 2 == 0 else odd_lengths[symbol // 2]
    tokens = [lz77.literal_token(symbol) for symbol, length in lengths.items() for _ in range(1 << (10 - length))]
    rng.shuffle(tokens)
    tokens[-1] = with_last(tokens[-1])
    case.add(tokens)
    case.notes.append("stream 5: code-length code deeper than 7, limit step acts")

    # deepest literal/length code: Fibonacci weights
    weights = fibonacci(15)
    symbols = rng.sample(range(256), 14)
    tokens = [lz77.literal_token(symbol) for symbol, weight in zip(symbols, weights[1:]) for _ in range(weight)]
    rng.shuffle(tokens)
    tokens[-1] = with_last(tokens[-1])
    case.settings(DEFAULT_SETTINGS._replace(split_enable=0))
    case.add(tokens)
    case.settings(DEFAULT_SETTINGS)
    case.notes.append("stream 6: Fibonacci weights, longest literal/length code, split disabled")

    # deep distance code: Fibonacci weights over distance codes 0 to 13
    source.new_stream()
    history = [source.literal(rng.between(0, 255)) for _ in range(200)]
    weights = fibonacci(14)
    codes = [code for code, weight in zip(range(14), reversed(weights)) for _ in range(weight)]
    rng.shuffle(codes)
    matches = [source.match(257, code) for code in codes]
    tokens = history + matches
    tokens[-1] = with_last(tokens[-1])
    case.add(tokens)
    case.notes.append("stream 7: Fibonacci weights over distance codes 0 to 13")
    return case


def case_prefix_release():
    case = Case("prefix_release")
    rng = Random(53)
    source = Source(rng)
    plans = [[0], [1], [2], [0], [1, 4], [0, 3, 5], [1, 2, 4, 6], [0, 1, 3, 4, 6], [0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 5, 6]]
    for number, cuts in enumerate(plans):
        spans = spans_after(cuts)
        pools = [rng.sample(range(256), 60) for _ in spans]
        shapes = [random_shape(rng, 50, 6, 0.2, skew=0.6, literal_pool=pool) for pool in pools]

        def shape_of(window, spans=spans, shapes=shapes):
            for shape, (first, last) in zip(shapes, spans):
                if first <= window <= last:
                    return shape
            raise AssertionError

        group = planned_group(source, shape_of, spans)
        if number == len(plans) - 1:
            group[-1] = with_last(group[-1])
        case.add(group)
    case.notes.append("plan: cuts %s" % plans)
    return case


def case_settings():
    case = Case("settings")
    rng = Random(67)
    source = Source(rng)

    def two_part(cut):
        first = random_shape(rng, 160, 12, 0.15, skew=0.35)
        second = random_shape(rng, 160, 12, 0.3, skew=0.35)
        return planned_group(source, split_shapes(first, second, cut), spans_after([cut]))

    no_split = DEFAULT_SETTINGS._replace(split_enable=0)
    costly_header = DEFAULT_SETTINGS._replace(hdr_base=30000)
    per_symbol = DEFAULT_SETTINGS._replace(hdr_per_symbol=255)
    stopped = DEFAULT_SETTINGS._replace(enable=0)
    one_block = ((0, 7),)

    # every group's data splits at its cut on the reset values
    case.add(two_part(2))
    case.expected.append(spans_after([2]))

    # split disabled at a group boundary, enabled again inside group 2
    case.settings(no_split)
    case.add(two_part(3))
    group = two_part(4)
    case.add(group[:1000])
    case.settings(DEFAULT_SETTINGS)
    case.add(group[1000:])
    case.add(two_part(1))
    case.expected += [one_block, one_block, spans_after([1])]

    # hdr_base at a group boundary, hdr_per_symbol inside group 5
    case.settings(costly_header)
    case.add(two_part(5))
    group = two_part(2)
    case.add(group[:700])
    case.settings(per_symbol)
    case.add(group[700:])
    case.add(two_part(0))
    case.expected += [one_block, one_block, one_block]

    # enable off inside group 7, on at its end
    group = two_part(6)
    case.add(group[:1500])
    case.settings(stopped)
    case.add(group[1500:])
    case.settings(DEFAULT_SETTINGS)
    case.expected.append(one_block)

    # enable off and on at a group boundary inside the stream
    case.settings(stopped)
    case.settings(DEFAULT_SETTINGS)
    group = two_part(3)
    group[-1] = with_last(group[-1])
    case.add(group)
    case.expected.append(spans_after([3]))

    # enable off and on while idle, split disabled with it
    case.drain()
    case.settings(stopped)
    case.settings(no_split)
    source.new_stream()
    group = two_part(1)
    case.add(group[:1000] + [with_last(group[1000])])
    case.expected.append(((0, 3),))
    return case


def case_open_group():
    case = Case("open_group")
    rng = Random(83)
    source = Source(rng)

    def literals(count):
        shape = random_shape(rng, 256, 0, 0.0, skew=0.0)
        tokens = source.tokens(shape, count)
        tokens[-1] = with_last(tokens[-1])
        return tokens

    # Two short groups fill both token banks, so the third group's first token
    # is taken and then waits for the first bank.
    def two_short_streams():
        for _ in range(2):
            source.new_stream()
            case.add(literals(256))
        source.new_stream()

    # new settings while a waiting group holds the old ones
    fine_split = DEFAULT_SETTINGS._replace(hdr_base=0, hdr_per_symbol=0)
    one_block = DEFAULT_SETTINGS._replace(split_enable=0)
    case.settings(fine_split)
    two_short_streams()
    group = []
    for window in range(8):
        shape = random_shape(rng, 32, 0, 0.0, skew=0.0, literal_pool=range(32 * window, 32 * window + 32))
        group += source.tokens(shape, 256)
    group[-1] = with_last(group[-1])
    case.add(group[:1])
    case.settings_waiting(one_block)
    case.add(group[1:])
    case.expected += [((0, 0),), ((0, 0),), tuple((window, window) for window in range(8))]

    # enable off while a waiting group is open; it still takes all its tokens
    case.drain()
    case.settings(DEFAULT_SETTINGS)
    two_short_streams()
    mixed = random_shape(rng, 120, 14, 0.3, skew=0.4)
    group = source.tokens(mixed, 2048)
    group[-1] = with_last(group[-1])
    case.add(group[:1])
    case.settings_waiting(DEFAULT_SETTINGS._replace(enable=0))
    case.add(group[1:])
    case.expected += [None, None, None]
    case.settings(DEFAULT_SETTINGS)

    # A malformed token waits ahead of the opener. The group keeps the defaults, and its
    # split changes with hdr_base 6 (hdr_base bit 6 lost from the second entry's copy).
    case.drain()
    two_short_streams()
    group = threshold_group(source, DEFAULT_SETTINGS, DEFAULT_SETTINGS._replace(hdr_base=6))
    group[-1] = with_last(group[-1])
    case.add([lz77.pack_token(286)])
    case.add(group[:1])
    case.settings_waiting(fine_split)
    case.add(group[1:])
    windows = [group[start:start + 256] for start in range(0, GROUP_TOKENS, 256)]
    case.expected += [None, None, group_spans(windows)]

    # enable off while a malformed token waits alone, caught by distance extra bit 0 of code 0
    case.drain()
    two_short_streams()
    case.add([lz77.pack_token(257, code=0, distance_extra=1)])
    case.settings_waiting(DEFAULT_SETTINGS._replace(enable=0))
    case.settings(DEFAULT_SETTINGS)
    case.add(literals(256))
    case.expected += [None, None, ((0, 0),)]

    # enable 0 after a short stream whose group opened and closed at the port while it
    # waits for its bank, one token and then two; the next stream is offered through the stop
    stopped = DEFAULT_SETTINGS._replace(enable=0)
    for count in (1, 2):
        case.drain()
        two_short_streams()
        case.add(literals(count))
        case.settings_waiting(stopped)
        case.settings(DEFAULT_SETTINGS)
        source.new_stream()
        case.add(literals(256))
        case.expected += [None, None, ((0, 0),), ((0, 0),)]

    # enable 0 right after a group closed by its 2,048th well-formed token, without last
    case.drain()
    two_short_streams()
    mixed = random_shape(rng, 120, 14, 0.3, skew=0.4)
    group = source.tokens(mixed, GROUP_TOKENS + 256)
    group[-1] = with_last(group[-1])
    case.add(group[:GROUP_TOKENS])
    case.settings_waiting(stopped)
    case.settings(DEFAULT_SETTINGS)
    case.add(group[GROUP_TOKENS:])
    case.expected += [None, None, None, ((0, 0),)]

    # enable 0 while a waiting group is open; it closes with its 2,048th well-formed token,
    # and the stream's next token is offered through the stop
    case.drain()
    two_short_streams()
    group = source.tokens(mixed, GROUP_TOKENS + 256)
    group[-1] = with_last(group[-1])
    case.add(group[:1])
    case.settings_waiting(stopped)
    case.add(group[1:GROUP_TOKENS])
    case.settings(DEFAULT_SETTINGS)
    case.add(group[GROUP_TOKENS:])
    case.expected += [None, None, None, ((0, 0),)]
    return case


def threshold_group(source, settings, other, attempts=60):
    """Tokens of one group whose split differs between two settings: two shapes, each
    window mixing in some of the other."""
    rng = source.rng
    for _ in range(attempts):
        saved = source.history
        first = random_shape(rng, 60, 6, 0.2, skew=0.5)
        second = random_shape(rng, 60, 6, 0.2, skew=0.5)
        cut = rng.between(0, 6)
        mix = rng.between(5, 25) / 100
        windows = []
        for window in range(8):
            own, foreign = (first, second) if window <= cut else (second, first)
            windows.append([source.draw(foreign if rng.uniform() < mix else own) for _ in range(256)])
        if group_spans(windows, settings) != group_spans(windows, other):
            return [token for window in windows for token in window]
        source.history = saved
    raise RuntimeError("no group whose split differs between %s and %s" % (settings, other))


def case_resets():
    case = Case("resets")
    rng = Random(79)
    source = Source(rng)

    def two_part(cut):
        first = random_shape(rng, 150, 12, 0.15, skew=0.35)
        second = random_shape(rng, 150, 12, 0.3, skew=0.35)
        return planned_group(source, split_shapes(first, second, cut), spans_after([cut]))

    no_split = DEFAULT_SETTINGS._replace(split_enable=0)
    one_block = ((0, 7),)

    # core reset in mid-traffic abandons stream 0
    case.drain()
    case.add(two_part(2))
    case.add(two_part(5)[:900])
    case.core_reset()

    # tokens right after it, split disabled from the second group
    source.new_stream()
    case.add(two_part(1))
    case.settings(no_split)
    group = two_part(3)
    group[-1] = with_last(group[-1])
    case.add(group)
    case.expected += [spans_after([1]), one_block]

    # ring reset in mid-traffic: the core keeps split disabled
    source.new_stream()
    case.add(two_part(4))
    group = two_part(6)
    case.add(group[:100])
    case.ring_reset()
    case.add(group[100:])
    group = two_part(0)
    group[-1] = with_last(group[-1])
    case.add(group)
    case.expected += [one_block, one_block, one_block]

    # core reset in mid-traffic: the core takes the ring's reset values
    case.drain()
    source.new_stream()
    case.add(two_part(2)[:1200])
    case.core_reset()
    source.new_stream()
    case.add(two_part(2))
    group = two_part(0)
    case.add(group[:600] + [with_last(group[600])])
    case.expected += [spans_after([2]), None]

    # ring reset while idle, then a core reset with other settings on the ring
    case.drain()
    case.ring_reset()
    case.settings(DEFAULT_SETTINGS._replace(hdr_per_symbol=6))
    case.core_reset()
    source.new_stream()
    group = two_part(5)
    case.add(group[:400] + [with_last(group[400])])
    case.expected.append(None)
    return case


def case_hist_clear():
    case = Case("hist_clear")
    rng = Random(89)
    source = Source(rng, stale=False)

    def stream(count, shape, last=True):
        source.new_stream()
        tokens = source.tokens(shape, count)
        if last:
            tokens[-1] = with_last(tokens[-1])
        case.add(tokens)

    # power-up contents: the first stream counts in both banks
    stream(700, random_shape(rng, 140, 12, 0.2))

    # Each reset leaves counts behind: in H0 (window 0), in H1 (window 1), in both (window 1
    # three tokens in while window 0 drains) and in H0 again (window 2). The bench holds
    # tok_valid through a reset at an odd event index, so the next stream starts as early as
    # tok_ready allows.
    for abandoned in (150, 256 + 150, 256 + 3, 512 + 40):
        case.drain()
        stream(abandoned, random_shape(rng, 60, 6, 0.2, skew=0.8), last=False)
        case.core_reset()
        stream(600, random_shape(rng, 160, 12, 0.2))
    return case


def case_count_corners():
    case = Case("count_corners")
    rng = Random(97)
    source = Source(rng)

    # seven literals of one histogram word counted 256 times or more in one block
    heavy = {96: 300, 97: 270, 98: 265, 99: 280, 100: 260, 107: 290, 108: 275}
    light = [symbol for symbol in range(32, 127) if symbol not in heavy]
    tokens = [lz77.literal_token(symbol) for symbol, count in heavy.items() for _ in range(count)]
    while len(tokens) < 2048:
        tokens.append(lz77.literal_token(light[rng.below(len(light))]))
    rng.shuffle(tokens)
    tokens[-1] = with_last(tokens[-1])
    case.add(tokens)
    case.expected.append(((0, 7),))
    case.notes.append("stream 0: literals %s counted 256 or more in one block" % sorted(heavy))

    # a count one eighth below a trial length step decides the split
    source.new_stream()
    plan = ((0, 3), (4, 6), (7, 7))
    for _ in range(40):
        saved = source.history
        rate = rng.between(430, 460) / 1000
        shapes = [random_shape(rng, rng.between(20, 60), rng.between(3, 8), rng.uniform() * 0.3, skew=0.5)
                  for _ in range(3)]
        windows = []
        for window in range(8):
            shape = shapes[0] if window < 4 else shapes[1] if window < 7 else shapes[2]
            window_tokens = []
            for _ in range(256):
                if window < 7 and rng.uniform() < rate:
                    window_tokens.append(source.literal(101))
                else:
                    token = source.draw(shape)
                    window_tokens.append(source.literal(102) if token & 0x1FF == 101 else token)
            windows.append(window_tokens)
        if count_corner(windows, plan):
            break
        source.history = saved
    else:
        raise RuntimeError("count_corners: no group with a count at a trial length step")
    group = [token for window in windows for token in window]
    group[-1] = with_last(group[-1])
    case.add(group)
    case.expected.append(plan)
    case.notes.append("stream 1: symbol 101 in windows 0 to 6 sits one eighth below a trial length step")

    # a 15-bit literal/length code from 1,972 tokens: the lightest weights that reach depth 15
    weights = [1] * 8
    depth_total = {2: 3, 3: 5}
    for depth in range(4, 16):
        depth_total[depth] = depth_total[depth - 1] + depth_total[depth - 2] + 1
        if depth >= 5:
            weights.append(depth_total[depth - 2] + 1)
    symbols = list(range(0, 16, 2)) + list(range(1, 21, 2)) + [24]
    tokens = [lz77.literal_token(symbol) for symbol, weight in zip(symbols, weights) for _ in range(weight)]
    rng.shuffle(tokens)
    tokens[-1] = with_last(tokens[-1])
    case.settings(DEFAULT_SETTINGS._replace(split_enable=0))
    case.add(tokens)
    case.settings(DEFAULT_SETTINGS)
    case.expected.append(((0, 7),))
    case.notes.append("stream 2: weights %s, code lengths up to 15, split disabled" % weights)
    return case


def count_corner(windows, plan):
    """Split plan is chosen, and the run of windows 0 to 6 would win if the count of
    symbol 101 had a base-2 logarithm one eighth larger."""
    if group_spans(windows) != plan:
        return False
    run = henc.Counts()
    for window in windows[:7]:
        for token in window:
            run.add_token(token)
    count = run.litlen[101]
    total = run.tokens + 1
    step = (henc.lg8(total) - henc.lg8(count) + 7) % 8 == 0 and henc.trial_length(total, count) > 1
    parts = []
    for first, last in ((0, 3), (4, 6)):
        counts = henc.Counts()
        for window in windows[first:last + 1]:
            for token in window:
                counts.add_token(token)
        parts.append(henc.run_cost(counts, DEFAULT_SETTINGS))
    margin = henc.run_cost(run, DEFAULT_SETTINGS) - sum(parts)
    return step and 0 < margin < count


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "stream_ends": case_stream_ends,
    "code_corners": case_code_corners,
    "prefix_release": case_prefix_release,
    "settings": case_settings,
    "resets": case_resets,
    "count_corners": case_count_corners,
    "hist_clear": case_hist_clear,
    "open_group": case_open_group,
}


# OUTPUT

def summarize(case, encoder):
    lines = [GENERATED.replace("//", "#")]
    lines.append("case %s: %d tokens, %d words, %d events, %d streams, %d abandoned" % (
        case.name, len(case.tokens), len(encoder.words), len(case.events), len(encoder.streams), len(encoder.abandoned)))
    for note in case.notes:
        lines.append(note)
    for first, count in encoder.abandoned:
        lines.append("abandoned by a core reset: first token %d, %d tokens" % (first, count))
    for stream in encoder.streams:
        lines.append("stream %d: first token %d, %d tokens, %d dropped, %d bytes" % (
            stream.index, stream.first_token, stream.tokens, stream.dropped, len(stream.data)))
        for group in stream.groups:
            settings = group.settings
            blocks = " ".join(
                "(%d..%d)" % (block.first_window, block.last_window) if block.first_window >= 0 else "(eob)"
                for block in group.blocks)
            lines.append("  group %d: first token %d, windows %s, split %d hdr %d/%d, blocks %s" % (
                group.index, group.first_token, list(group.window_tokens), settings.split_enable,
                settings.hdr_base, settings.hdr_per_symbol, blocks))
            for block in group.blocks:
                lines.append("    block n=%d dist=%d hlit=%d hdist=%d hclen=%d codelen depth %d%s, %d bits" % (
                    block.litlen_used, block.dist_used, block.header.hlit, block.header.hdist,
                    block.header.hclen, block.header.codelen_info.tree_depth,
                    " limited" if block.header.codelen_info.limit_acted else "", block.bits))
    return "\n".join(lines) + "\n"


def check_case(case, encoder):
    """Properties that each case must have, beyond the model's own checks."""
    streams = encoder.streams
    groups = [group for stream in streams for group in stream.groups]
    blocks = [block for group in groups for block in group.blocks]
    splits = [group.split for group in groups]

    def require(condition, text):
        if not condition:
            raise RuntimeError("%s: %s" % (case.name, text))

    if case.expected:
        require(len(splits) == len(case.expected), "%d groups, expected %d" % (len(splits), len(case.expected)))
        for split, expected in zip(splits, case.expected):
            require(expected is None or split == expected, "splits %s, expected %s" % (splits, case.expected))
    if case.name == "workload":
        require(len(groups) == 12, "workload has %d groups" % len(groups))
        require(all(len(group.blocks) <= 2 for group in groups), "a group has more than two blocks")
        require(all(group.settings == WORKLOAD_SETTINGS for group in groups), "a group without the workload settings")
        require(all(120 <= block.litlen_used <= 286 for block in blocks), "used symbols out of 120 to 286")
        full = [[block.litlen_used == 286 and block.dist_used == 30 for block in group.blocks] for group in groups]
        require([True] in full, "no one-block group of 286 symbols and 30 distance codes")
        require([True, True] in full, "no group of two blocks of 286 symbols and 30 distance codes")
        require(any(group.split == ((0, 0), (1, 7)) and [block.litlen_used for block in group.blocks] == [257, 286]
                    for group in groups), "no one-window first block of 257 symbols ahead of 286")
        require(any(len(group.blocks) == 1 and group.blocks[0].litlen_used <= 220 for group in groups),
                "no one-block group of 220 symbols or fewer")
    elif case.name == "stream_ends":
        kinds = {henc.malformed_reason(token) for token in case.tokens} - {None}
        require(kinds == {"reserved", "symbol", "length_extra", "distance_code", "distance_extra"},
                "malformed kinds %s" % sorted(kinds))
        stale = streams[-1]
        stale_tokens = case.tokens[stale.first_token:]
        require(stale.dropped == 0 and all(token in stale_tokens for token in stale_literals()),
                "the last stream lacks a stale literal or drops a token")
        require([event[:2] for event in case.events[-2:]] ==
                [(stale.first_token, henc.EVENT_DRAIN), (len(case.tokens), henc.EVENT_DRAIN)],
                "no drain around the last stream")
        require(any(group.window_tokens == () for group in groups), "no empty group")
        require(sum(1 for group in groups if group.window_tokens == ()) >= 2, "fewer than two empty groups")
    elif case.name == "code_corners":
        require(any(block.dist_info.added == (1,) for block in blocks), "no block with distance code 0 alone")
        require(any(block.dist_info.added == (0,) for block in blocks), "no block with one distance code above 1")
        require(any(block.dist_info.added == (0, 1) and block.tokens for block in blocks), "no block without matches")
        require(any(block.tokens == 0 for block in blocks), "no end-of-block-only block")
        require(any(block.header.codelen_info.limit_acted for block in blocks), "the 7-bit limit never acted")
        require(max(max(block.litlen_lengths) for block in blocks) >= 13, "no long literal/length code")
        require(max(max(block.dist_lengths) for block in blocks) >= 12, "no long distance code")
    elif case.name == "prefix_release":
        counts = [len(group.blocks) for group in groups]
        require(splits[:3] == [((0, 0), (1, 7)), ((0, 1), (2, 7)), ((0, 2), (3, 7))], "first splits %s" % splits[:3])
        require(set(range(3, 9)) <= set(counts), "block counts %s" % counts)
    elif case.name == "settings":
        require(any(group.settings.hdr_base != 70 for group in groups), "no hdr_base change")
        require(any(group.settings.hdr_per_symbol != 5 for group in groups), "no hdr_per_symbol change")
    elif case.name == "open_group":
        waiting = [(index, henc.Settings.from_arg(argument)) for index, kind, argument in case.events
                   if kind == henc.EVENT_SETTINGS_WAITING]
        openers = {group.first_token + 1 for group in groups}
        require(len(waiting) == 8 and all(index in openers for index, _ in waiting[:3] + waiting[7:]),
                "settings not written right after a group's first token: %s" % waiting)
        require(groups[2].settings.hdr_base == 0 and groups[5].settings.enable == 1, "group settings")

        # the opener behind a waiting malformed token
        behind = groups[8]
        ahead = case.tokens[behind.first_token - 1]
        windows = group_windows(case, behind)
        require(henc.is_malformed(ahead) and not ahead >> 32 & 1 and waiting[2][0] == behind.first_token + 1,
                "no malformed token right ahead of the opener")
        require(behind.settings == DEFAULT_SETTINGS, "group settings %s" % (behind.settings,))
        require(group_spans(windows, DEFAULT_SETTINGS._replace(hdr_base=6)) != behind.split,
                "the split does not change with hdr_base 6")
        require(group_spans(windows, waiting[2][1]) != behind.split, "the split does not change with the new settings")

        # a malformed token waiting alone under enable 0
        index, settings = waiting[3]
        lone = case.tokens[index - 1]
        fields = henc.token_fields(lone)
        following = [(kind, argument) for position, kind, argument in case.events if position == index][1:]
        require(henc.is_malformed(lone) and not fields["last"] and fields["symbol"] > 256 and
                fields["code"] == 0 and fields["distance_extra"] & 1,
                "the lone token is not a match of distance code 0 with distance extra bit 0 set")
        require(all(group.first_token != index - 1 for group in groups) and
                case.tokens[index - 2] >> 32 & 1, "a group is open at the lone token")
        require(settings.enable == 0 and following[:1] == [(henc.EVENT_SETTINGS, DEFAULT_SETTINGS.to_arg())],
                "enable 0 not followed by enable 1 at the lone token")

        # enable 0 with no group open at the port: after a stream of one token, of two, and
        # after a group's 2,048th well-formed token
        def events_at(index):
            return [(kind, argument) for position, kind, argument in case.events if position == index]

        def last_bits(first, count):
            return [token >> 32 & 1 for token in case.tokens[first:first + count]]

        restart = [(henc.EVENT_SETTINGS, DEFAULT_SETTINGS.to_arg())]
        for count, (index, settings) in zip((1, 2, GROUP_TOKENS), waiting[4:7]):
            ahead = case.tokens[index - count:index]
            require(settings.enable == 0 and events_at(index)[1:] == restart and index < len(case.tokens),
                    "enable 0 at token %d not followed by enable 1 alone" % index)
            require(last_bits(index - count - 1, count + 1) == [1] + [0] * (count - 1) + [int(count < GROUP_TOKENS)] and
                    not any(henc.is_malformed(token) for token in ahead),
                    "token %d does not follow %d well-formed tokens of one group" % (index, count))

        # enable 0 while a waiting group is open; it closes with its 2,048th token
        index, settings = waiting[7]
        close = index - 2 + GROUP_TOKENS
        full = case.tokens[index - 1:close + 1]
        require(settings.enable == 0 and events_at(close + 1) == restart and close + 1 < len(case.tokens) and
                last_bits(index - 1, GROUP_TOKENS) == [0] * GROUP_TOKENS and
                not any(henc.is_malformed(token) for token in full),
                "no group closed by its 2,048th token under enable 0")
    elif case.name == "resets":
        kinds = [kind for _, kind, _ in case.events]
        require(kinds.count(henc.EVENT_CORE_RESET) >= 2 and kinds.count(henc.EVENT_RING_RESET) >= 2, "resets missing")
        require(len(encoder.abandoned) >= 2, "fewer than two abandoned streams")
    elif case.name == "hist_clear":
        resets = [number for number, event in enumerate(case.events) if event[1] == henc.EVENT_CORE_RESET]
        require(len(resets) == 4 and all(number % 2 == 1 for number in resets), "core resets at events %s" % resets)
        require(len(encoder.abandoned) == 4 and len(streams) == 5, "streams %d, abandoned %d" % (len(streams), len(encoder.abandoned)))
    elif case.name == "count_corners":
        first = henc.Counts()
        for token in case.tokens[:2048]:
            first.add_token(token)
        heavy = [symbol for symbol, count in enumerate(first.litlen) if count >= 256]
        require(len(heavy) == 7 and len({symbol >> 4 for symbol in heavy}) == 1, "heavy literals %s" % heavy)
        require(max(blocks[-1].litlen_lengths) == 15, "no 15-bit literal/length code")


def group_windows(case, group):
    """Well-formed tokens of a group, window by window."""
    tokens = [token for token in case.tokens[group.first_token:] if not henc.is_malformed(token)]
    windows = []
    for size in group.window_tokens:
        windows.append(tokens[:size])
        tokens = tokens[size:]
    return windows


def build(case):
    encoder = henc.run_case(case.tokens, case.events)
    late = henc.run_case(case.tokens, case.events, late_reset_settings=True)
    if late.words != encoder.words:
        raise RuntimeError("%s: output depends on when the settings reach the core after a reset" % case.name)
    check_case(case, encoder)
    return encoder


def write_case(case, encoder, folder):
    os.makedirs(folder, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(GENERATED + "\n")
            for line in lines:
                handle.write(line + "\n")

    write("tokens.hex", ["%09x" % token for token in case.tokens])
    write("expect.hex", ["%01x%02x%016x" % word for word in encoder.words])
    write("events.hex", ["%06x%02x%08x" % event for event in case.events])
    write("counts.hex", ["%x" % len(case.tokens), "%x" % len(encoder.words), "%x" % len(case.events)])
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(summarize(case, encoder))


def generate(names, root, verbose=True):
    for name in names:
        case = CASES[name]()
        encoder = build(case)
        write_case(case, encoder, os.path.join(root, name))
        groups = [group for stream in encoder.streams for group in stream.groups]
        if not verbose:
            continue
        print("%-15s %6d tokens %6d words %3d events %3d groups  splits %s" % (
            name, len(case.tokens), len(encoder.words), len(case.events), len(groups),
            " ".join("".join("(%d..%d)" % span for span in group.split) for group in groups if len(group.split) > 1 or group.window_tokens)[:120]))


def compare(reference, candidate):
    differences = []
    for name in sorted(set(os.listdir(reference)) | set(os.listdir(candidate))):
        left = os.path.join(reference, name)
        right = os.path.join(candidate, name)
        if not os.path.exists(left) or not os.path.exists(right):
            differences.append(name)
        elif os.path.isdir(left):
            differences.extend(name + "/" + item for item in compare(left, right))
        elif not filecmp.cmp(left, right, shallow=False):
            differences.append(name)
    return differences


def check(names, committed):
    """Files that differ between the committed cases and a fresh generation."""
    differences = []
    with tempfile.TemporaryDirectory() as folder:
        generate(names, folder, verbose=False)
        for name in names:
            if not os.path.isdir(os.path.join(committed, name)):
                differences.append(name + "/")
            else:
                differences.extend(name + "/" + item for item in compare(os.path.join(committed, name), os.path.join(folder, name)))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench's vector cases.")
    parser.add_argument("cases", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--check", action="store_true", help="fail if the committed cases differ")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    options = parser.parse_args()
    names = options.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % unknown)
    if options.check:
        differences = check(names, options.out)
        if differences:
            print("cases differ from the generator: %s" % " ".join(differences))
            return 1
        print("cases match the generator: %s" % " ".join(names))
        return 0
    generate(names, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
