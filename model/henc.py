import sys
import zlib
from typing import NamedTuple

import lz77

# STREAM SHAPE
WINDOW_TOKENS = 256
GROUP_WINDOWS = 8
GROUP_TOKENS = WINDOW_TOKENS * GROUP_WINDOWS

# ALPHABETS
LITLEN_SYMBOLS = 286
DIST_SYMBOLS = 30
CODELEN_SYMBOLS = 19
EOB = 256
CODE_LIMIT = 15
CODELEN_LIMIT = 7
CODELEN_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)
CODELEN_EXTRA = {16: 2, 17: 3, 18: 7}

# LOG2 IN EIGHTHS
LG8_FRACTION = (0, 1, 3, 4, 5, 6, 6, 7)

# EVENT KINDS
EVENT_SETTINGS = 0x01
EVENT_DRAIN = 0x02
EVENT_CORE_RESET = 0x03
EVENT_RING_RESET = 0x04
EVENT_SETTINGS_WAITING = 0x05


class Settings(NamedTuple):
    enable: int = 1
    split_enable: int = 1
    hdr_base: int = 70
    hdr_per_symbol: int = 5

    def to_arg(self):
        return self.hdr_base | self.hdr_per_symbol << 16 | self.split_enable << 24 | self.enable << 25

    @classmethod
    def from_arg(cls, arg):
        return cls(
            enable=(arg >> 25) & 1,
            split_enable=(arg >> 24) & 1,
            hdr_base=arg & 0xFFFF,
            hdr_per_symbol=(arg >> 16) & 0xFF,
        )


DEFAULT_SETTINGS = Settings()


class ModelError(Exception):
    pass


# TOKEN CHECK

def token_fields(token):
    return {
        "symbol": token & 0x1FF,
        "length_extra": (token >> 9) & 0x1F,
        "code": (token >> 14) & 0x1F,
        "distance_extra": (token >> 19) & 0x1FFF,
        "last": (token >> 32) & 1,
        "reserved": (token >> 33) & 0x7,
    }


def malformed_reason(token):
    """First malformed rule a token breaks, or None for a well-formed token."""
    fields = token_fields(token)
    symbol = fields["symbol"]
    if fields["reserved"]:
        return "reserved"
    if symbol == EOB or symbol > 285:
        return "symbol"
    # a literal carries no length or distance, so bits [31:9] are not read
    if symbol < 256:
        return None
    if fields["length_extra"] >> lz77.length_extra_bits(symbol):
        return "length_extra"
    if fields["code"] > 29:
        return "distance_code"
    if fields["distance_extra"] >> lz77.distance_extra_bits(fields["code"]):
        return "distance_extra"
    return None


def is_malformed(token):
    return malformed_reason(token) is not None


# COUNTS

class Counts:
    __slots__ = ("litlen", "dist", "tokens", "matches")

    def __init__(self):
        self.litlen = [0] * LITLEN_SYMBOLS
        self.dist = [0] * DIST_SYMBOLS
        self.tokens = 0
        self.matches = 0

    def add_token(self, token):
        symbol = token & 0x1FF
        self.litlen[symbol] += 1
        self.tokens += 1
        if symbol > EOB:
            self.dist[(token >> 14) & 0x1F] += 1
            self.matches += 1

    def __add__(self, other):
        result = Counts()
        result.litlen = [a + b for a, b in zip(self.litlen, other.litlen)]
        result.dist = [a + b for a, b in zip(self.dist, other.dist)]
        result.tokens = self.tokens + other.tokens
        result.matches = self.matches + other.matches
        return result

    def __sub__(self, other):
        result = Counts()
        result.litlen = [a - b for a, b in zip(self.litlen, other.litlen)]
        result.dist = [a - b for a, b in zip(self.dist, other.dist)]
        result.tokens = self.tokens - other.tokens
        result.matches = self.matches - other.matches
        return result


# COST ESTIMATE

def lg8(value):
    if not 1 <= value <= 0xFFFF:
        raise ModelError("lg8 argument %d out of range" % value)
    position = value.bit_length() - 1
    if position >= 3:
        mantissa = (value >> (position - 3)) & 7
    else:
        mantissa = (value << (3 - position)) & 7
    return 8 * position + LG8_FRACTION[mantissa]


def trial_length(total, count):
    return max(1, (lg8(total) - lg8(count) + 7) >> 3)


def run_cost(counts, settings):
    """Estimated coded size of a run of windows in bits (specification, Cost estimate)."""
    total = counts.tokens + 1
    cost = 0
    used = 0
    for symbol in range(LITLEN_SYMBOLS):
        count = counts.litlen[symbol] + (1 if symbol == EOB else 0)
        if count:
            length = trial_length(total, count)
            if length > 11:
                raise ModelError("trial length %d above 11" % length)
            cost += count * length
            used += 1
    for code in range(DIST_SYMBOLS):
        count = counts.dist[code]
        if count:
            cost += count * trial_length(counts.matches, count)
            used += 1
    cost += settings.hdr_base + settings.hdr_per_symbol * used
    if cost >= 1 << 18:
        raise ModelError("run cost %d not below 2^18" % cost)
    return cost


# SPLIT SEARCH

def split_search(window_counts, settings):
    """Block list [(first window, last window)] and the cost table {(i, j): cost}."""
    windows = len(window_counts)
    if not settings.split_enable:
        return [(0, windows - 1)], {}
    prefix = [Counts()]
    for counts in window_counts:
        prefix.append(prefix[-1] + counts)
    costs = {}
    for j in range(windows):
        for i in range(j + 1):
            costs[(i, j)] = run_cost(prefix[j + 1] - prefix[i], settings)
    best = {-1: 0}
    choice = {}
    for j in range(windows):
        best_value = None
        for i in range(j + 1):
            value = best[i - 1] + costs[(i, j)]
            if best_value is None or value < best_value:
                best_value = value
                choice[j] = i
        if best_value >= 1 << 21:
            raise ModelError("best cost %d not below 2^21" % best_value)
        best[j] = best_value
    blocks = []
    end = windows - 1
    while end >= 0:
        start = choice[end]
        blocks.append((start, end))
        end = start - 1
    blocks.reverse()
    return blocks, costs


# CODE CONSTRUCTION

class CodeInfo(NamedTuple):
    used: int              # symbols in the tree, added ones included
    added: tuple           # symbols added with weight 1
    tree_depth: int        # deepest leaf before the length limit
    limit_steps: int       # E of the length limit step
    limit_acted: bool      # some leaf was deeper than the limit


def build_lengths(weights, limit):
    """Code lengths by the specification's procedure (Code construction, steps 1 to 6)."""
    weights = list(weights)
    used = [symbol for symbol, weight in enumerate(weights) if weight > 0]
    added = []
    for symbol in (0, 1):
        if len(used) < 2 and weights[symbol] == 0:
            weights[symbol] = 1
            used.append(symbol)
            added.append(symbol)
    leaves = sorted((weights[symbol], symbol) for symbol in used)

    # two-queue method
    nodes = []
    leaf_next = 0
    node_next = 0

    def pick():
        nonlocal leaf_next, node_next
        leaf_ok = leaf_next < len(leaves)
        node_ok = node_next < len(nodes)
        if leaf_ok and (not node_ok or leaves[leaf_next][0] <= nodes[node_next][0]):
            leaf_next += 1
            return leaves[leaf_next - 1][0], ("leaf", leaf_next - 1)
        if not node_ok:
            raise ModelError("both queues empty")
        node_next += 1
        return nodes[node_next - 1][0], ("node", node_next - 1)

    for _ in range(len(leaves) - 1):
        weight_a, child_a = pick()
        weight_b, child_b = pick()
        nodes.append((weight_a + weight_b, child_a, child_b))
    if leaf_next != len(leaves) or node_next != len(nodes) - 1:
        raise ModelError("two-queue method left items")

    # leaf depths
    node_depth = [0] * len(nodes)
    leaf_depth = [0] * len(leaves)
    for index in range(len(nodes) - 1, -1, -1):
        for kind, child in nodes[index][1:]:
            if kind == "leaf":
                leaf_depth[child] = node_depth[index] + 1
            else:
                node_depth[child] = node_depth[index] + 1
    tree_depth = max(leaf_depth)
    leaves_at = [0] * (max(tree_depth, limit) + 1)
    for depth in leaf_depth:
        leaves_at[depth] += 1

    # length limit
    steps = 0
    if tree_depth > limit:
        leaves_at[limit] += sum(leaves_at[limit + 1:])
        del leaves_at[limit + 1:]
        steps = sum(count << (limit - depth) for depth, count in enumerate(leaves_at)) - (1 << limit)
        for _ in range(steps):
            shorter = max(depth for depth in range(1, limit) if leaves_at[depth] > 0)
            leaves_at[shorter] -= 1
            leaves_at[shorter + 1] += 2
            leaves_at[limit] -= 1
            if leaves_at[limit] < 0:
                raise ModelError("length limit step went negative")
    if sum(count << (limit - depth) for depth, count in enumerate(leaves_at)) != 1 << limit:
        raise ModelError("code not complete")

    # deal lengths from the heaviest end
    lengths = [0] * len(weights)
    position = len(leaves) - 1
    for depth in range(1, len(leaves_at)):
        for _ in range(leaves_at[depth]):
            lengths[leaves[position][1]] = depth
            position -= 1
    if position != -1:
        raise ModelError("lengths not dealt to every leaf")
    check_kraft(lengths, limit)
    info = CodeInfo(len(leaves), tuple(added), tree_depth, steps, tree_depth > limit)
    return lengths, info


def check_kraft(lengths, limit):
    if max(lengths) > limit:
        raise ModelError("code length %d above limit %d" % (max(lengths), limit))
    total = sum(1 << (limit - length) for length in lengths if length)
    if total != 1 << limit:
        raise ModelError("Kraft sum %d/%d is not one" % (total, 1 << limit))


def canonical_codes(lengths):
    """Canonical codes of RFC 1951, section 3.2.2."""
    longest = max(lengths)
    length_count = [0] * (longest + 1)
    for length in lengths:
        if length:
            length_count[length] += 1
    next_code = [0] * (longest + 1)
    code = 0
    for bits in range(1, longest + 1):
        code = (code + length_count[bits - 1]) << 1
        next_code[bits] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


# MEMORY WORDS

def code_table(litlen_lengths):
    """K words 0 to 142 of a block: two entries a word, bit-reversed code in [14:0], length in [19:16]."""
    codes = canonical_codes(litlen_lengths)
    words = []
    for word in range((LITLEN_SYMBOLS + 1) // 2):
        value = 0
        for half in range(2):
            symbol = 2 * word + half
            length = litlen_lengths[symbol] if symbol < LITLEN_SYMBOLS else 0
            if length:
                value |= (reverse_bits(codes[symbol], length) | length << 16) << (32 * half)
        words.append(value)
    return words


def distance_table(dist_lengths):
    """PACK distance entries {length[3:0], bit-reversed code[14:0]}."""
    codes = canonical_codes(dist_lengths)
    return [(length << 15 | reverse_bits(code, length)) if length else 0 for code, length in zip(codes, dist_lengths)]


def prefix_words(counts):
    """The 20 prefix-store words of a count set, 16 fields of 16 bits each."""
    fields = list(counts.litlen) + [0, 0] + list(counts.dist) + [counts.tokens, counts.matches]
    words = []
    for word in range(20):
        value = 0
        for field in range(16):
            value |= (fields[16 * word + field] & 0xFFFF) << (16 * field)
        words.append(value)
    return words


# BIT WRITER

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.fill = 0

    def put(self, value, width):
        if value < 0 or value >> width:
            raise ModelError("value %d does not fit %d bits" % (value, width))
        self.accumulator |= value << self.fill
        self.fill += width
        while self.fill >= 8:
            self.data.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.fill -= 8

    def put_code(self, code, length):
        self.put(reverse_bits(code, length), length)

    def bit_count(self):
        return 8 * len(self.data) + self.fill

    def finish(self):
        if self.fill:
            self.data.append(self.accumulator & 0xFF)
            self.accumulator = 0
            self.fill = 0
        return bytes(self.data)


# BLOCK HEADER

def run_length_code(sequence):
    """Run-length symbols of a code length sequence: [(symbol, extra value)]."""
    symbols = []
    position = 0
    while position < len(sequence):
        value = sequence[position]
        run = 1
        while position + run < len(sequence) and sequence[position + run] == value:
            run += 1
        if value == 0:
            if run >= 11:
                take = min(run, 138)
                symbols.append((18, take - 11))
            elif run >= 3:
                take = run
                symbols.append((17, take - 3))
            else:
                take = 1
                symbols.append((0, 0))
            position += take
            continue
        symbols.append((value, 0))
        position += 1
        rest = run - 1
        while rest >= 3:
            take = min(rest, 6)
            symbols.append((16, take - 3))
            position += take
            rest -= take
    return symbols


class HeaderInfo(NamedTuple):
    hlit: int
    hdist: int
    hclen: int
    symbols: tuple
    codelen_lengths: tuple
    codelen_info: CodeInfo
    bits: int


def write_header(writer, bfinal, litlen_lengths, dist_lengths):
    start = writer.bit_count()
    litlen_count = max(s for s in range(LITLEN_SYMBOLS) if litlen_lengths[s]) + 1
    dist_count = max(c for c in range(DIST_SYMBOLS) if dist_lengths[c]) + 1
    litlen_count = max(litlen_count, 257)
    sequence = list(litlen_lengths[:litlen_count]) + list(dist_lengths[:dist_count])
    symbols = run_length_code(sequence)
    codelen_weights = [0] * CODELEN_SYMBOLS
    for symbol, _ in symbols:
        codelen_weights[symbol] += 1
    codelen_lengths, codelen_info = build_lengths(codelen_weights, CODELEN_LIMIT)
    codelen_codes = canonical_codes(codelen_lengths)
    order_count = 4
    for index, symbol in enumerate(CODELEN_ORDER):
        if codelen_lengths[symbol]:
            order_count = max(order_count, index + 1)
    writer.put(bfinal, 1)
    writer.put(2, 2)
    writer.put(litlen_count - 257, 5)
    writer.put(dist_count - 1, 5)
    writer.put(order_count - 4, 4)
    for symbol in CODELEN_ORDER[:order_count]:
        writer.put(codelen_lengths[symbol], 3)
    for symbol, extra in symbols:
        writer.put_code(codelen_codes[symbol], codelen_lengths[symbol])
        if symbol in CODELEN_EXTRA:
            writer.put(extra, CODELEN_EXTRA[symbol])
    return HeaderInfo(
        litlen_count - 257, dist_count - 1, order_count - 4, tuple(symbols),
        tuple(codelen_lengths), codelen_info, writer.bit_count() - start,
    )


# BLOCK

class BlockResult(NamedTuple):
    first_window: int      # -1 for the end-of-block-only block
    last_window: int
    tokens: int
    bfinal: int
    litlen_used: int       # used literal/length symbols, end-of-block included
    dist_used: int
    litlen_lengths: tuple
    dist_lengths: tuple
    litlen_info: CodeInfo
    dist_info: CodeInfo
    header: HeaderInfo
    bits: int


def encode_block(writer, tokens, bfinal, first_window=-1, last_window=-1):
    counts = Counts()
    for token in tokens:
        counts.add_token(token)
    litlen_weights = list(counts.litlen)
    litlen_weights[EOB] = 1
    litlen_lengths, litlen_info = build_lengths(litlen_weights, CODE_LIMIT)
    dist_lengths, dist_info = build_lengths(counts.dist, CODE_LIMIT)
    litlen_codes = canonical_codes(litlen_lengths)
    dist_codes = canonical_codes(dist_lengths)

    start = writer.bit_count()
    header = write_header(writer, bfinal, litlen_lengths, dist_lengths)
    for token in tokens:
        symbol = token & 0x1FF
        writer.put_code(litlen_codes[symbol], litlen_lengths[symbol])
        if symbol < 256:
            continue
        writer.put((token >> 9) & 0x1F, lz77.length_extra_bits(symbol))
        code = (token >> 14) & 0x1F
        writer.put_code(dist_codes[code], dist_lengths[code])
        writer.put((token >> 19) & 0x1FFF, lz77.distance_extra_bits(code))
    writer.put_code(litlen_codes[EOB], litlen_lengths[EOB])

    return BlockResult(
        first_window, last_window, len(tokens), bfinal,
        sum(1 for weight in litlen_weights if weight),
        sum(1 for count in counts.dist if count),
        tuple(litlen_lengths), tuple(dist_lengths), litlen_info, dist_info, header,
        writer.bit_count() - start,
    )


# GROUP

class GroupResult(NamedTuple):
    stream: int            # stream index in the case
    index: int             # group index in its stream
    first_token: int       # case token index of the first well-formed token, -1 if empty
    window_tokens: tuple   # tokens per window
    settings: Settings
    costs: dict
    blocks: tuple          # BlockResult per block
    final: int

    @property
    def split(self):
        return tuple((block.first_window, block.last_window) for block in self.blocks)


def encode_group(writer, windows, settings, final):
    """Blocks of one group; windows is a list of token lists, each non-empty."""
    if not windows:
        if not final:
            raise ModelError("empty group without stream end")
        return [encode_block(writer, [], 1)], {}
    window_counts = []
    for window in windows:
        counts = Counts()
        for token in window:
            counts.add_token(token)
        window_counts.append(counts)
    spans, costs = split_search(window_counts, settings)
    blocks = []
    for number, (first, last) in enumerate(spans):
        tokens = [token for window in windows[first:last + 1] for token in window]
        bfinal = 1 if final and number == len(spans) - 1 else 0
        blocks.append(encode_block(writer, tokens, bfinal, first, last))
    return blocks, costs


# OUTPUT WORDS

def stream_words(data):
    """Output words (last, keep, data) of one stream's bytes."""
    words = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        last = 1 if offset + 8 >= len(data) else 0
        keep = (1 << len(chunk)) - 1
        words.append((last, keep, int.from_bytes(chunk.ljust(8, b"\0"), "little")))
    return words


def words_bytes(words):
    data = bytearray()
    for _, keep, value in words:
        count = bin(keep).count("1")
        data += value.to_bytes(8, "little")[:count]
    return bytes(data)


def zlib_check(data, tokens):
    """Decode one stream with zlib and compare it with the LZ77 expansion of its tokens."""
    expected = lz77.expand(tokens)
    decoder = zlib.decompressobj(-15)
    try:
        decoded = decoder.decompress(data) + decoder.flush()
    except zlib.error as error:
        raise ModelError("zlib rejects the stream: %s" % error) from None
    if not decoder.eof:
        raise ModelError("zlib did not reach the final block")
    if decoder.unused_data:
        raise ModelError("%d bytes after the final block" % len(decoder.unused_data))
    if decoded != expected:
        raise ModelError("decoded %d bytes differ from the %d expanded" % (len(decoded), len(expected)))


class StreamResult(NamedTuple):
    index: int
    first_token: int
    tokens: int            # tokens offered, malformed included
    dropped: int
    data: bytes
    words: tuple
    groups: tuple


# ENCODER

class Encoder:
    """Token-by-token model of the whole block with the bench's events.

    late_reset_settings models a core reset whose settings transfer from the ring
    lands after the first group of the new stream opened: that group runs on the
    reset values and later groups on the ring's settings.
    """

    def __init__(self, late_reset_settings=False):
        self.late_reset_settings = late_reset_settings
        self.ring_settings = DEFAULT_SETTINGS
        self.core_settings = DEFAULT_SETTINGS
        self.deferred_settings = None
        self.stopped = False
        self.words = []
        self.streams = []
        self.abandoned = []
        self.finished_since_drain = False
        self.token_index = 0
        self._new_stream()

    def _new_stream(self):
        self.writer = BitWriter()
        self.stream_first = self.token_index
        self.stream_tokens = []
        self.stream_offered = 0
        self.stream_dropped = 0
        self.groups = []
        self.windows = []
        self.window = []
        self.group_settings = None
        self.group_first = -1

    # events

    def settings(self, settings):
        self.ring_settings = settings
        self.core_settings = settings
        self.deferred_settings = None
        if self.group_settings is None:
            self.stopped = not settings.enable

    def drain(self):
        self.finished_since_drain = False

    def core_reset(self):
        if self.finished_since_drain:
            raise ModelError("core reset at token %d could cut a finished stream's output; drain first" % self.token_index)
        if self.stream_offered:
            self.abandoned.append((self.stream_first, self.stream_offered))
        if self.late_reset_settings and self.ring_settings != DEFAULT_SETTINGS:
            self.core_settings = DEFAULT_SETTINGS
            self.deferred_settings = self.ring_settings
        else:
            self.core_settings = self.ring_settings
            self.deferred_settings = None
        self.stopped = not self.ring_settings.enable
        self._new_stream()

    def ring_reset(self):
        self.ring_settings = DEFAULT_SETTINGS

    def event(self, kind, argument):
        if kind in (EVENT_SETTINGS, EVENT_SETTINGS_WAITING):
            self.settings(Settings.from_arg(argument))
        elif kind == EVENT_DRAIN:
            self.drain()
        elif kind == EVENT_CORE_RESET:
            self.core_reset()
        elif kind == EVENT_RING_RESET:
            self.ring_reset()
        else:
            raise ModelError("unknown event kind %d" % kind)

    # tokens

    def token(self, token):
        if self.stopped:
            raise ModelError("token %d offered while tok_ready is held low (enable = 0)" % self.token_index)
        self.stream_offered += 1
        last = (token >> 32) & 1
        if is_malformed(token):
            self.stream_dropped += 1
        else:
            if self.group_settings is None:
                self.group_settings = self.core_settings
                self.group_first = self.token_index
                if self.deferred_settings is not None:
                    self.core_settings = self.deferred_settings
                    self.deferred_settings = None
            self.window.append(token)
            self.stream_tokens.append(token)
        self.token_index += 1
        if len(self.window) == WINDOW_TOKENS or (last and self.window):
            self.windows.append(self.window)
            self.window = []
        if len(self.windows) == GROUP_WINDOWS or last:
            self._close_group(last)
        if last:
            self._end_stream()

    def _close_group(self, final):
        settings = self.group_settings if self.group_settings is not None else self.core_settings
        blocks, costs = encode_group(self.writer, self.windows, settings, final)
        self.groups.append(GroupResult(
            len(self.streams), len(self.groups), self.group_first,
            tuple(len(window) for window in self.windows), settings, costs, tuple(blocks), int(final),
        ))
        self.windows = []
        self.group_settings = None
        self.group_first = -1
        if not self.core_settings.enable:
            self.stopped = True

    def _end_stream(self):
        data = self.writer.finish()
        zlib_check(data, self.stream_tokens)
        words = stream_words(data)
        if words_bytes(words) != data:
            raise ModelError("word packing lost bytes")
        self.words.extend(words)
        self.streams.append(StreamResult(
            len(self.streams), self.stream_first, self.stream_offered, self.stream_dropped,
            data, tuple(words), tuple(self.groups),
        ))
        self.finished_since_drain = True
        self._new_stream()


def run_case(tokens, events=(), late_reset_settings=False):
    """Encode a token list with events [(token index, kind, argument)]; returns the Encoder.

    Events with the same index are applied in list order, before the token with
    that index; events at index len(tokens) are applied after the last token.
    """
    encoder = Encoder(late_reset_settings)
    pending = sorted(range(len(events)), key=lambda number: (events[number][0], number))
    cursor = 0
    for index in range(len(tokens) + 1):
        while cursor < len(pending) and events[pending[cursor]][0] == index:
            _, kind, argument = events[pending[cursor]]
            encoder.event(kind, argument)
            cursor += 1
        if cursor < len(pending) and events[pending[cursor]][0] < index:
            raise ModelError("event index out of order")
        if index < len(tokens):
            encoder.token(tokens[index])
    if cursor != len(pending):
        raise ModelError("event beyond the token list")
    return encoder


def encode(tokens, events=()):
    """Output words [(last, keep, data)] of a token list."""
    return run_case(tokens, events).words


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main(arguments):
    """Print the expected words of a tokens.hex file, with an optional events.hex file."""
    if len(arguments) not in (1, 2):
        print("usage: henc.py tokens.hex [events.hex]", file=sys.stderr)
        return 2
    tokens = read_hex(arguments[0])
    events = []
    if len(arguments) == 2:
        events = [(value >> 40, (value >> 32) & 0xFF, value & 0xFFFFFFFF) for value in read_hex(arguments[1])]
    for word in run_case(tokens, events).words:
        print("%01x%02x%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
