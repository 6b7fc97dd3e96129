LENGTH_BASE = (
    3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
    35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258,
)

DISTANCE_BASE = (
    1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
    257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577,
)

HISTORY_LIMIT = 32768


def length_extra_bits(symbol):
    if symbol < 265 or symbol == 285:
        return 0
    return (symbol - 261) // 4


def distance_extra_bits(code):
    if code < 4:
        return 0
    return code // 2 - 1


def length_symbol(length):
    """Symbol and extra value of a match length, 3 to 258."""
    if not 3 <= length <= 258:
        raise ValueError("length %d out of range" % length)
    if length == 258:
        return 285, 0
    for index in range(len(LENGTH_BASE) - 2, -1, -1):
        if LENGTH_BASE[index] <= length:
            return 257 + index, length - LENGTH_BASE[index]
    raise AssertionError


def distance_code(distance):
    """Code and extra value of a match distance, 1 to 32768."""
    if not 1 <= distance <= HISTORY_LIMIT:
        raise ValueError("distance %d out of range" % distance)
    for code in range(len(DISTANCE_BASE) - 1, -1, -1):
        if DISTANCE_BASE[code] <= distance:
            return code, distance - DISTANCE_BASE[code]
    raise AssertionError


def pack_token(symbol, length_extra=0, code=0, distance_extra=0, last=0, reserved=0):
    return (
        symbol
        | length_extra << 9
        | code << 14
        | distance_extra << 19
        | last << 32
        | reserved << 33
    )


def literal_token(byte, last=0):
    return pack_token(byte, last=last)


def match_token(length, distance, last=0):
    symbol, length_extra = length_symbol(length)
    code, distance_extra = distance_code(distance)
    return pack_token(symbol, length_extra, code, distance_extra, last)


def token_length(token):
    symbol = token & 0x1FF
    return LENGTH_BASE[symbol - 257] + ((token >> 9) & 0x1F)


def token_distance(token):
    code = (token >> 14) & 0x1F
    return DISTANCE_BASE[code] + ((token >> 19) & 0x1FFF)


def expand(tokens):
    """Plain LZ77 expansion of well-formed tokens of one stream."""
    output = bytearray()
    for token in tokens:
        symbol = token & 0x1FF
        if symbol < 256:
            output.append(symbol)
            continue
        length = token_length(token)
        distance = token_distance(token)
        if distance > len(output) or distance > HISTORY_LIMIT:
            raise ValueError("distance %d reaches before the stream start (%d bytes)" % (distance, len(output)))
        start = len(output) - distance
        for offset in range(length):
            output.append(output[start + offset])
    return bytes(output)
