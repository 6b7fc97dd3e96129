#!/usr/bin/env python3
"""Cycle model of the group schedule (specification, Cycle model).

Step counts are the RTL's, as measured on the bench. Times are core cycles
after a group's last token. The plan's estimate is kept beside it for
comparison.
"""

import argparse
import math
import os
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

GROUP_TOKENS = 2048
WINDOWS = 8
RUN_FIELDS = 320           # 20 prefix words of 16 fields
DRAIN_CYCLES = 76          # 72 histogram words and the pipeline
TARGET_PERIOD = 2500
HEADER_WORD_BITS = 48

# PRICING AND SPLIT
# At 16 lanes window 7's pricing ends 8 x 20 cycles after the last token. The
# last run's pipeline, the split search and the block list take 21 more cycles
# up to the first count request.
SPLIT_TAIL = 21

# CODE BUILDER
FRONT_BASE = 112           # count request to first length beat: 112 + n
SECOND_READ = 12           # the second block's count read delays the first one
NEXT_FRONT_BASE = 96       # a later block's front end ends 96 + n after the previous one
BACK_CYCLES = 177          # 143 beats, the switch, 15 distance beats at two cycles
CLAIM_TO_BEAT = 4          # code table bank released by PACK to the first length beat

# HEADER ENCODER AND PACKER
HDR_CYCLES = 130           # last length beat to hand-off
PACK_GAP = 2               # end-of-block and the bubble before the next block
PACK_RELEASE = 1           # end-of-block, then the token bank is released


def run_cycles(lanes):
    return math.ceil(RUN_FIELDS / lanes)


def pricing_end(lanes):
    """Cycles from the last token until run (7..7) is priced, with the pricing backlog of windows 0 to 6."""
    per_run = run_cycles(lanes)
    end = -GROUP_TOKENS
    for window in range(WINDOWS):
        close = 256 * (window + 1) - GROUP_TOKENS
        start = max(close, end)
        end = start + max(DRAIN_CYCLES, (window + 1) * per_run)
    return end


def count_request(lanes):
    """Cycles from the last token to the first block's count request."""
    return pricing_end(lanes) + SPLIT_TAIL


def header_words(symbols):
    """Header words of a block with n used literal/length symbols, fitted to the workload's headers."""
    return math.ceil((480 + 2 * symbols) / HEADER_WORD_BITS)


class Block(NamedTuple):
    symbols: int           # used literal/length symbols, end-of-block included
    tokens: int
    words: int             # header words


class Units:
    """Times at which HDR takes the next block's lengths and PACK the next block.

    Blocks alternate between the two code table banks, and PACK releases a bank
    after the block's last token.
    """

    def __init__(self):
        self.header_free = -math.inf
        self.pack_free = -math.inf
        self.bank_free = [-math.inf, -math.inf]
        self.bank = 0


class GroupTimes(NamedTuple):
    release: int           # token bank released after the last block
    stall: int             # packer idle between the group's blocks


def schedule_group(blocks, lanes, units, last_token=0):
    """Run one group's blocks through CB, HDR and PACK.

    A block's length stream starts when its front end is done, HDR has handed the
    previous block to PACK and PACK has released the block's code table bank. PACK
    takes a block after the previous block's end-of-block.
    """
    request = last_token + count_request(lanes)
    front = None
    release = None
    stall = 0
    for index, block in enumerate(blocks):
        if index == 0:
            front = request + FRONT_BASE + block.symbols + (SECOND_READ if len(blocks) > 1 else 0)
        else:
            front = front + NEXT_FRONT_BASE + block.symbols
        first_beat = max(front, units.header_free, units.bank_free[units.bank] + CLAIM_TO_BEAT)
        header_done = first_beat + BACK_CYCLES + HDR_CYCLES
        if index > 0:
            stall += max(0, header_done - units.pack_free)
        handoff = max(header_done, units.pack_free)
        units.header_free = handoff + 1
        units.pack_free = handoff + block.words + block.tokens + PACK_GAP
        release = handoff + block.words + block.tokens + PACK_RELEASE
        units.bank_free[units.bank] = release
        units.bank = 1 - units.bank
    return GroupTimes(release, stall)


def group_overhead(blocks, lanes=16):
    """O of a group whose units are idle when its last token arrives."""
    return schedule_group(blocks, lanes, Units()).release - GROUP_TOKENS


def one_block_overhead(symbols, lanes=16):
    return group_overhead([Block(symbols, GROUP_TOKENS, header_words(symbols))], lanes)


def mean_period(overhead):
    """Mean period between group starts: each token bank takes a group every 4,096 + O cycles."""
    return GROUP_TOKENS + math.ceil(overhead / 2)


def largest_period(overhead):
    """Period after a group that started right behind the previous one, as the periods alternate."""
    return GROUP_TOKENS - 1 + overhead


def largest_symbols(lanes):
    """Largest n whose one-block mean period meets the target."""
    best = None
    for symbols in range(2, 287):
        if mean_period(one_block_overhead(symbols, lanes)) <= TARGET_PERIOD:
            best = symbols
    return best


def group_figure(last_tokens):
    """The bench's figure: the largest mean of two consecutive periods, from group 2 on.

    Group g starts one cycle after group g - 1's last token, and the bench halves the
    cycles from the start of group g to that of g + 2, rounded up, for g + 2 up to
    the last group.
    """
    spans = [last_tokens[index + 2] - last_tokens[index] for index in range(1, len(last_tokens) - 3)]
    return (max(spans) + 1) // 2


def run_groups(groups, lanes=16):
    """Last-token and release times of consecutive full groups of one stream.

    Group k's last token comes 2,048 cycles after group k-1's, or 2,047 cycles after
    the release of its token bank by group k-2, whichever is later.
    """
    units = Units()
    last_tokens = []
    releases = []
    for index, blocks in enumerate(groups):
        last_token = 0 if index == 0 else last_tokens[-1] + GROUP_TOKENS
        if index >= 2:
            last_token = max(last_token, releases[index - 2] + GROUP_TOKENS - 1)
        last_tokens.append(last_token)
        releases.append(schedule_group(blocks, lanes, units, last_token).release)
    return last_tokens, releases


# PLAN
# The plan's estimate before the RTL: O = 455 + 2n at 16 lanes, one more header
# charged to a one-block group.

PLAN_PRICE_PIPELINE = 10
PLAN_SPLIT = 5
PLAN_HEADER_EMIT = 60
PLAN_HEADER = 140


def drain_and_price(lanes):
    return pricing_end(lanes) + PLAN_PRICE_PIPELINE


def estimate_overhead(symbols, lanes=16):
    """O of a one-block group of n used symbols in the plan's estimate."""
    ready = drain_and_price(lanes) + PLAN_SPLIT
    lengths_done = ready + 20 + 1.5 * symbols + 0.5 * symbols
    return lengths_done + PLAN_HEADER + 2 * PLAN_HEADER_EMIT


def estimate_period(symbols, lanes=16):
    return mean_period(estimate_overhead(symbols, lanes))


# WORKLOAD

def workload_groups():
    import gen_cases
    import henc
    case = gen_cases.case_workload()
    encoder = henc.run_case(case.tokens, case.events)
    return [group for stream in encoder.streams for group in stream.groups]


def group_blocks(group):
    return [Block(block.litlen_used, block.tokens, math.ceil(block.header.bits / HEADER_WORD_BITS))
            for block in group.blocks]


def main():
    parser = argparse.ArgumentParser(description="Print the cycle model of the group schedule.")
    parser.add_argument("--workload", action="store_true", help="also run the workload's groups back to back")
    options = parser.parse_args()

    print("one-block groups, 16 lanes")
    print("    n   H      O      P  largest  plan P")
    for symbols in (120, 220, 286):
        overhead = one_block_overhead(symbols)
        print("%5d  %2d  %5d  %5d  %7d  %6d" % (symbols, header_words(symbols), overhead, mean_period(overhead),
                                               largest_period(overhead), estimate_period(symbols)))

    print()
    print("lanes  run  request  P(220)  n max  plan P(220)")
    for lanes in range(8, 17):
        print("%5d  %3d  %7d  %6d  %5s  %11d" % (lanes, run_cycles(lanes), count_request(lanes),
                                                 mean_period(one_block_overhead(220, lanes)),
                                                 largest_symbols(lanes), estimate_period(220, lanes)))
    print()
    # A one-window first block holds at most 257 used symbols.
    print("two blocks at 16 lanes:     t1   n1   n2   stall      O      P")
    pairs = ((256, 120, 220), (256, 150, 200), (256, 220, 220), (256, 257, 286), (1024, 286, 286))
    for tokens, first, second in pairs:
        blocks = [Block(first, tokens, header_words(first)),
                  Block(second, GROUP_TOKENS - tokens, header_words(second))]
        times = schedule_group(blocks, 16, Units())
        overhead = times.release - GROUP_TOKENS
        print("%27d  %3d  %3d  %6d  %5d  %5d" % (tokens, first, second, times.stall, overhead, mean_period(overhead)))

    if options.workload:
        groups = workload_groups()
        blocks = [group_blocks(group) for group in groups]
        last_tokens, releases = run_groups(blocks)
        print()
        print("workload groups back to back, 16 lanes; period from the group's first token to the next group's")
        print("group  split          n            O alone    O  period")
        for index, group in enumerate(groups):
            split = "".join("(%d..%d)" % (block.first_window, block.last_window) for block in group.blocks)
            symbols = [block.symbols for block in blocks[index]]
            overhead = releases[index] - last_tokens[index] - GROUP_TOKENS
            period = "" if index == 0 else "%d" % (last_tokens[index] - last_tokens[index - 1])
            print("%5d  %-13s  %-11s  %7d  %4d  %s" % (index, split, symbols, group_overhead(blocks[index]),
                                                       overhead, period))
        # The bench takes the periods that end at the starts of groups 3 to 11.
        periods = [last_tokens[index] - last_tokens[index - 1] for index in range(2, len(groups) - 1)]
        print("largest period after the first two groups %d" % max(periods))
        print("largest mean of two periods (the bench's group_cycles) %d" % group_figure(last_tokens))
    return 0


if __name__ == "__main__":
    sys.exit(main())
