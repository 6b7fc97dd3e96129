#!/usr/bin/env python3
"""Cycle estimate of the group schedule (specification, Cycle model).

Step costs are estimates until the RTL's own counts replace them. Times are
core cycles after a group's last token.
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
PRICE_PIPELINE = 10
SPLIT_CYCLES = 5
HEADER_EMIT = 60
LENGTH_BEATS = 143 + 15    # literal/length and distance lengths, two a beat
TARGET_PERIOD = 2500


class Schedule(NamedTuple):
    name: str
    back_base: float       # CB back end: back_base + back_per_symbol x n
    back_per_symbol: float
    header: float          # HDR after the block's last length beat


# the architecture's table: HDR run-length codes four lengths a cycle after the back end
TABLE = Schedule("table", 0, 0.5, 140)
# the unit interface: 158 length beats after the dealing pass; HDR codes the
# lengths as they arrive and then builds the code-length code (about 40) and
# writes the header words (about 21)
INTERFACE = Schedule("interface", LENGTH_BEATS, 0.5, 61)
SCHEDULES = (TABLE, INTERFACE)


def run_cycles(lanes):
    return math.ceil(RUN_FIELDS / lanes)


def drain_and_price(lanes):
    """Cycles from the last token until run (7..7) is priced, with the pricing backlog of windows 0 to 6."""
    per_run = run_cycles(lanes)
    end = -GROUP_TOKENS
    for window in range(WINDOWS):
        close = 256 * (window + 1) - GROUP_TOKENS
        start = max(close, end)
        end = start + max(DRAIN_CYCLES, (window + 1) * per_run)
    return end + PRICE_PIPELINE


def front_end(symbols):
    return 20 + 1.5 * symbols


def period(overhead):
    return GROUP_TOKENS + math.ceil(overhead / 2)


def group_overhead(blocks, lanes=16, schedule=TABLE):
    """O of a group from its blocks [(used symbols, tokens)], with the packer stall between blocks.

    CB has two stages: a block's front end starts when the previous front end is
    done, its back end when its own front end and the previous back end are done.
    HDR takes blocks in order. PACK sends a block's header when HDR is done with it
    and the previous block's tokens are out. A one-block group is charged one more
    header, as the architecture's table does.
    """
    ready = drain_and_price(lanes) + SPLIT_CYCLES
    front_done = ready
    back_done = ready
    header_done = ready
    pack_free = None
    pack_start = None
    stall = 0
    for symbols, tokens in blocks:
        front_done = front_done + front_end(symbols)
        back_done = max(front_done, back_done) + schedule.back_base + schedule.back_per_symbol * symbols
        header_done = max(back_done, header_done) + schedule.header
        if pack_free is None:
            pack_start = header_done + HEADER_EMIT
            pack_free = pack_start + tokens
            continue
        stall += max(0, header_done - pack_free)
        pack_free = max(pack_free, header_done) + HEADER_EMIT + tokens
    return pack_start + HEADER_EMIT * max(1, len(blocks) - 1) + stall


def estimate_overhead(symbols, lanes=16, schedule=TABLE):
    """O of a one-block group of n used symbols (the architecture's O = 455 + 2n at 16 lanes)."""
    return group_overhead([(symbols, GROUP_TOKENS)], lanes, schedule)


def estimate_period(symbols, lanes=16, schedule=TABLE):
    return period(estimate_overhead(symbols, lanes, schedule))


def largest_symbols(lanes, schedule):
    """Largest n whose one-block period meets the target."""
    best = None
    for symbols in range(2, 287):
        if estimate_period(symbols, lanes, schedule) <= TARGET_PERIOD:
            best = symbols
    return best


def workload_groups():
    import gen_cases
    import henc
    case = gen_cases.case_workload()
    encoder = henc.run_case(case.tokens, case.events)
    return [group for stream in encoder.streams for group in stream.groups]


def main():
    parser = argparse.ArgumentParser(description="Print the cycle estimate of the group schedule.")
    parser.add_argument("--workload", action="store_true", help="also estimate every workload group")
    options = parser.parse_args()

    for schedule in SCHEDULES:
        print("schedule %s" % schedule.name)
        print("lanes  run  drain+price  O(120)  P(120)  O(220)  P(220)  O(286)  P(286)  n max")
        for lanes in range(8, 17):
            row = "%5d  %3d  %11d" % (lanes, run_cycles(lanes), drain_and_price(lanes))
            for symbols in (120, 220, 286):
                overhead = estimate_overhead(symbols, lanes, schedule)
                row += "  %6d  %6d" % (overhead, period(overhead))
            row += "  %5s" % largest_symbols(lanes, schedule)
            print(row)
        print("one-window first block, 16 lanes:  n1   n2      O      P")
        for first, second in ((120, 220), (150, 200), (220, 220), (286, 286)):
            overhead = group_overhead([(first, 256), (second, 1792)], 16, schedule)
            print("%37d  %3d  %5d  %5d" % (first, second, overhead, period(overhead)))
        print()

    if options.workload:
        print("workload groups, 16 lanes: split, n per block, O and P per schedule")
        for group in workload_groups():
            blocks = [(block.litlen_used, block.tokens) for block in group.blocks]
            split = "".join("(%d..%d)" % span for span in group.split)
            row = "  %-16s %-12s" % (split, [symbols for symbols, _ in blocks])
            for schedule in SCHEDULES:
                overhead = group_overhead(blocks, 16, schedule)
                row += "  %5d %5d" % (overhead, period(overhead))
            print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
