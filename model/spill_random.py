#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldpc  # noqa: E402
import timing as tm  # noqa: E402
from block import QUEUE_LIMIT, Queue  # noqa: E402
from schedule import Schedule  # noqa: E402

PERIOD = 4 * tm.BEATS


class Engine:
    def __init__(self, schedule):
        self.schedule = schedule
        self.refused = 0
        self.stopped = 0
        self.iterations = []

    def engine_take(self, codeword, cycle):
        first_read = cycle + tm.LOAD_CYCLES
        count = 1
        while count < tm.MAX_ITER and first_read + self.schedule.starts[count] + self.schedule.iter_span <= codeword.deadline:
            count += 1
        if count < tm.MAX_ITER:
            self.stopped += 1
        self.iterations.append(count)
        return first_read + self.schedule.last_writes[count - 1] + tm.UNLOAD_RESERVE

    def engine_refuse(self, codeword, cycle):
        self.refused += 1


def run(lanes, share, codewords, seed):
    schedule = Schedule(ldpc.matrix().schedule_layers(), lanes)
    engine = Engine(schedule)
    queue = Queue(schedule.iter_span)
    spills = np.nonzero(np.random.default_rng(seed).random(codewords) < share)[0]
    overflows = 0
    for index in spills:
        last = int(index) * PERIOD + tm.BEATS - 1
        codeword = SimpleNamespace(
            last=last,
            decision=last + tm.BF_T0 + tm.BF_MAX_ITER * tm.BF_ITER,
            deadline=last + tm.DEADLINE_OFFSET,
            spell=None,
        )
        queue.advance(codeword.decision, engine)
        if queue.occupied(codeword.decision) < QUEUE_LIMIT:
            queue.enter(codeword)
        else:
            overflows += 1
    queue.advance(10**15, engine)
    return len(spills), overflows, engine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=64)
    parser.add_argument("--share", type=float, default=None, help="spill share (0.2 at 64 lanes, 0.1 at 32)")
    parser.add_argument("--codewords", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    share = args.share if args.share is not None else (0.2 if args.lanes == 64 else 0.1)

    spills, overflows, engine = run(args.lanes, share, args.codewords, args.seed)
    print(f"lanes {args.lanes}, share {share:g}, {args.codewords} codewords, {spills} spills")
    print(f"slot overflows   {overflows} ({100.0 * overflows / spills:.2f}% of spills)")
    print(f"deadline refusals {engine.refused} ({100.0 * engine.refused / spills:.2f}% of spills)")
    print(f"capped below 8    {engine.stopped} ({100.0 * engine.stopped / spills:.2f}% of spills)")
    print(f"mean iterations   {np.mean(engine.iterations):.2f}")


if __name__ == "__main__":
    main()
