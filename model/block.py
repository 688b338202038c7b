#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldpc  # noqa: E402
import timing as tm  # noqa: E402
from schedule import Schedule  # noqa: E402

COUNTERS = [
    "CAPTURED", "PREDECODED", "SPILLED", "CORRECTED", "FLAGGED",
    "SLOT_OVERFLOWS", "DEADLINE_STOPS", "CHAIN_COLLISIONS", "PARITY_ERRORS",
]
RESET_CONFIG = {"enable": 0, "phase": 0, "threshold": 3, "limit": 2, "iter_limit": 8}
QUEUE_LIMIT = 3

# FLAGGED is raised as the readout starts, FLAG_LEAD cycles before the window, and its report
# to the fabric side rises FLAG_REPORT_DELAY cycles later
FLAG_LEAD = 5
FLAG_REPORT_DELAY = 4

# the engine decides to stop this many cycles after the last write of an iteration, once the
# syndrome holds that write
STOP_DECISION = {32: 4, 64: 2}


class ScenarioError(Exception):
    pass


def number(text):
    return sum(int(part, 0) for part in text.split("+"))


@dataclass
class Scenario:
    seed: int = 1
    lanes: int = 64
    phase: int = 0
    lines: list = field(default_factory=list)
    noise: tuple = ("pattern", "b")
    events: list = field(default_factory=list)
    end: int = 0

    @classmethod
    def read(cls, path):
        scenario = cls()
        for number_of_line, raw in enumerate(Path(path).read_text().splitlines(), 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            try:
                scenario._command(words)
            except (ValueError, IndexError) as error:
                raise ScenarioError(f"{path}:{number_of_line}: {raw.strip()}: {error}")
        return scenario

    def _command(self, words):
        command = words[0]
        if command == "seed":
            self.seed = number(words[1])
        elif command == "lanes":
            self.lanes = number(words[1])
        elif command == "phase":
            self.phase = number(words[1])
        elif command == "line":
            self.lines.append(tuple(number(w) for w in words[1:4]))
        elif command == "noise":
            if words[1] == "spill_every":
                self.noise = ("spill_every", number(words[2]))
            elif words[1] == "pattern":
                self.noise = ("pattern", words[2])
            else:
                raise ValueError(f"unknown noise {words[1]}")
        elif command == "at":
            time = number(words[1])
            action = words[2]
            if action in ("write", "read"):
                self.events.append((time, action, number(words[3]), words[4]))
            elif action in ("core_reset", "fabric_reset", "collide"):
                self.events.append((time, action, number(words[3])))
            else:
                raise ValueError(f"unknown action {action}")
        elif command == "end":
            self.end = number(words[1])
        else:
            raise ValueError(f"unknown command {command}")

    def kind(self, own_index):
        style, value = self.noise
        if style == "spill_every":
            return "e" if (own_index + 1) % value == 0 else "b"
        return value[own_index % len(value)]


@dataclass
class Codeword:
    own_index: int
    line_index: int
    start: int
    last: int
    config: dict
    kind: str = ""
    llr: np.ndarray = None
    bits: np.ndarray = None
    q: int = 0
    bf_success: bool = False
    bf_iterations: int = 0
    decision: int = 0
    result: np.ndarray = None
    flag: int = 0
    dropped: bool = False
    abandoned: bool = False
    blank: bool = False
    path: str = ""
    take: int = -1
    iterations: int = 0
    last_write: int = -1
    spell: list = None
    reset_in_tail: int = -1

    @property
    def deadline(self):
        return self.last + tm.DEADLINE_OFFSET

    @property
    def window(self):
        return -1 if self.dropped else self.last + tm.RETIRE_DELAY


class CoreConfig:
    def __init__(self):
        self.updates = [(-10**9, dict(RESET_CONFIG), "power-up", True)]

    def push(self, cycle, config, cause, exact=False):
        self.updates.append((cycle, dict(config), cause, exact))

    def states(self, cycle):
        # every state the core may be in at this cycle, given the take uncertainty
        sure = None
        uncertain = []
        for when, config, cause, exact in self.updates:
            if when <= cycle and (exact or when + tm.CONFIG_SETTLE < cycle):
                sure = config
                uncertain = []
            elif when <= cycle:
                uncertain.append((config, cause, when))
        return [(sure, "", 0)] + uncertain

    def value(self, cycle, fields, what):
        states = self.states(cycle)
        values = {tuple(state[f] for f in fields) for state, _, _ in states}
        if len(values) > 1:
            causes = ", ".join(f"{cause} at {when}" for _, cause, when in states[1:])
            raise ScenarioError(f"{what} at cycle {cycle} depends on when the core takes {causes}")
        return states[-1][0]


class Block:
    def __init__(self, scenario, matrix=None):
        self.scenario = scenario
        self.matrix = matrix or ldpc.matrix()
        self.schedule = Schedule(self.matrix.schedule_layers(), scenario.lanes)
        self.iter_span = self.schedule.iter_span
        self.codewords = []
        self.events = []
        self.resets = []
        self.clears = []
        self.capture_writes = set()

    def event(self, cycle, name, codeword=None):
        self.events.append((cycle, name, codeword))

    # line, configuration and capture
    def starts(self):
        # a later line command drives the cycles that it covers, so its start cuts short a
        # codeword of an earlier one
        spans = [first + c * (tm.BEATS + gap) for first, count, gap in self.scenario.lines for c in range(count)]
        size = max((start + tm.BEATS for start in spans), default=0)
        owner = np.full(size, -1)
        beat = np.full(size, -1)
        for index, start in enumerate(spans):
            owner[start:start + tm.BEATS] = index
            beat[start:start + tm.BEATS] = np.arange(tm.BEATS)

        valid = np.nonzero(beat >= 0)[0]
        firsts = [int(t) for t in valid if beat[t] == 0]
        starts = []
        for first, following in zip(firsts, firsts[1:] + [size]):
            cycles = valid[(valid > first) & (valid < following)][:tm.BEATS - 1]
            expected = np.arange(1, len(cycles) + 1)
            if np.any(owner[cycles] != owner[first]) or np.any(beat[cycles] != expected):
                raise ScenarioError(f"beats of another codeword fall inside the codeword at cycle {first}")
            if len(cycles) == tm.BEATS - 1:
                starts.append((first, int(cycles[-1]), int(cycles[-1]), tm.BEATS))
            else:
                starts.append((first, None, following - 1, len(cycles) + 1))
        return starts

    def capture(self):
        fabric = dict(RESET_CONFIG)
        core = CoreConfig()
        in_force = dict(RESET_CONFIG)
        counter = None
        syncs = []
        own_capture = None
        items = [(s, 1, ("start", s, last, end, beats)) for s, last, end, beats in self.starts()]
        items += [(e[0], 0, e) for e in self.scenario.events if e[1] in ("write", "core_reset", "fabric_reset")]
        items.sort(key=lambda item: (item[0], item[1]))
        line_index = None
        own_index = 0
        hold = None

        def take(cycle, cause):
            nonlocal in_force
            update = dict(fabric)
            if in_force["enable"]:
                update["phase"] = in_force["phase"]
            in_force = update
            core.push(cycle, update, cause)

        def take_cycle(cycle):
            if own_capture and own_capture[0] <= cycle <= own_capture[1]:
                return own_capture[1] + 1
            return cycle

        for time, _, item in items:
            if item[0] == "start":
                _, start, last, end, beats = item
                for when in syncs:
                    if when <= start <= when + tm.CONFIG_SETTLE:
                        raise ScenarioError(f"line start at {start} is too close to SYNC at {when}")
                line_index = None if counter is None else counter
                if counter is not None:
                    counter += 1
                if any(t <= start < t + n for t, n in self.resets):
                    continue
                state = self.own_state(core, start, line_index)
                if state is None:
                    continue
                if line_index is None:
                    raise ScenarioError(f"capture enabled at {start} before any SYNC")
                codeword = Codeword(own_index, line_index, start, -1 if last is None else last, dict(state))
                codeword.kind = self.scenario.kind(own_index)
                held = hold is not None and start <= hold
                if last is None:
                    codeword.abandoned = True
                    codeword.dropped = True
                    codeword.path = "abandoned"
                elif held:
                    codeword.blank = True
                    codeword.path = "blank, pre-decoder held"
                else:
                    hold = last + tm.PREDECODE_HOLD
                # capture writes beat b of a codeword that is not blank into the LLR store in cycle b + 2
                if not held:
                    self.capture_writes.update(range(start + 2, start + beats + 2))
                self.codewords.append(codeword)
                own_capture = (start, end)
                own_index += 1
                continue

            action = item[1]
            if action == "write":
                address, data = item[2] & ~3, number(item[3])
                if address == 0x000:
                    if data & 0x100:
                        syncs.append(time)
                        counter = 0
                    if data & 0x200:
                        self.clears.append(time)
                    fabric["enable"] = data & 1
                    fabric["phase"] = (data >> 1) & 3
                elif address == 0x008:
                    fabric["threshold"] = data & 7
                elif address == 0x00C:
                    fabric["limit"] = data & 15
                elif address == 0x010:
                    fabric["iter_limit"] = data & 15
                else:
                    continue
                take(take_cycle(time), f"write of 0x{address:03x}")
            elif action == "core_reset":
                length = item[2]
                self.resets.append((time, length))
                in_force = dict(RESET_CONFIG)
                core.push(time, in_force, "core reset", exact=True)
                own_capture = None
                hold = None
                take(time + length, "release of core reset")
            elif action == "fabric_reset":
                length = item[2]
                self.clears.append((time, length))
                fabric = dict(RESET_CONFIG)
                take(take_cycle(time), "fabric reset")
        self.core = core

    def own_state(self, core, start, line_index):
        outcomes = {}
        for state, cause, when in core.states(start):
            own = state["enable"] and (line_index is None or line_index % 4 == state["phase"])
            key = (state["threshold"], state["limit"]) if own else None
            outcomes.setdefault(key, (state, cause, when))
        if len(outcomes) > 1:
            causes = ", ".join(f"{cause} at {when}" for _, cause, when in outcomes.values() if cause)
            raise ScenarioError(f"the start at {start} depends on when the core takes {causes}")
        key, (state, _, _) = outcomes.popitem()
        return None if key is None else state

    # data and pre-decoder
    def predecode(self):
        for codeword in self.codewords:
            config = codeword.config
            limit = self.core.value(codeword.start, ("iter_limit",), "ITER_LIMIT for the noise")["iter_limit"]
            codeword.llr, codeword.bits = ldpc.make_codeword(
                self.scenario.seed, codeword.own_index, codeword.kind,
                config["threshold"], config["limit"], clamp_iterations(limit), self.matrix)
            if codeword.dropped or codeword.blank:
                codeword.result = np.zeros(ldpc.N, dtype=np.uint8)
                codeword.flag = 1 if codeword.blank else 0
                continue
            bf = ldpc.predecode(codeword.llr, config["threshold"], config["limit"], self.matrix)
            codeword.bf_success = bf.success
            codeword.bf_iterations = bf.iterations
            codeword.decision = codeword.last + tm.BF_T0 + bf.iterations * tm.BF_ITER
            codeword.result = bf.bits
            codeword.flag = 0 if bf.success else 1
            codeword.path = "pre-decoder" if bf.success else "pre-decoder failed"

    # engine queue
    def run_engine(self):
        queue = Queue(self.iter_span)
        resets = sorted(self.resets)
        for codeword in self.codewords:
            self.event(codeword.start, "CAPTURED", codeword)

        # a reset in the same cycle as a decision comes first
        def apply_resets(until):
            while resets and resets[0][0] <= until:
                time, length = resets.pop(0)
                queue.advance(time - 1, self)
                queue.reset(time + length)
                self.drop(time)

        for codeword in self.codewords:
            if codeword.blank or codeword.last < 0:
                continue
            apply_resets(codeword.decision)
            if codeword.dropped:
                continue
            queue.advance(codeword.decision, self)
            if codeword.bf_success:
                self.event(codeword.decision, "PREDECODED", codeword)
            elif queue.occupied(codeword.decision) < QUEUE_LIMIT:
                self.event(codeword.decision, "SPILLED", codeword)
                queue.enter(codeword)
            else:
                self.event(codeword.decision, "SLOT_OVERFLOWS", codeword)
                codeword.path = "slot overflow"
        apply_resets(10**12)
        queue.advance(10**12, self)

    # From the cycle after the assertion the chain repeats chain_in, so a reset before the
    # window drops it whole and one after the last payload word leaves it as it is.
    def drop(self, time):
        for codeword in self.codewords:
            window = codeword.last + tm.RETIRE_DELAY
            if codeword.start > time or codeword.dropped or window + tm.WINDOW_CYCLES <= time:
                continue
            if window + tm.PAYLOAD_WORDS - 1 <= time:
                codeword.reset_in_tail = time
                continue
            if window <= time:
                raise ScenarioError(f"core reset at {time} cuts the payload of the window at {window}")
            if codeword.flag and window - FLAG_LEAD + FLAG_REPORT_DELAY <= time:
                raise ScenarioError(f"core reset at {time} ends the FLAGGED report of the window at {window}, "
                                    "so the count depends on the fabric clock")
            codeword.dropped = True
            codeword.path = "dropped by core reset"
            self.events = [e for e in self.events if not (e[2] is codeword and e[0] >= time)]

    def load_end(self, take):
        # the loader reads in every cycle from the take on in which capture does not write
        grant = take
        for _ in range(tm.BEATS):
            grant += 1
            while grant in self.capture_writes:
                grant += 1
        return grant

    def engine_take(self, codeword, cycle):
        limit = self.core.value(cycle, ("iter_limit",), "ITER_LIMIT at the engine take")["iter_limit"]
        limit = clamp_iterations(limit)
        first_read = max(cycle + tm.LOAD_CYCLES, self.load_end(cycle) + 6)
        codeword.take = cycle
        if first_read + self.iter_span > codeword.deadline:
            stop = codeword.deadline - self.iter_span
            codeword.spell[1] = stop
            codeword.last_write = stop
            codeword.path = "load abandoned at the deadline"
            self.event(stop, "DEADLINE_STOPS", codeword)
            return stop + tm.UNLOAD_RESERVE
        codeword.spell[1] = first_read - 1
        allowed = 1
        while allowed < tm.MAX_ITER and first_read + self.schedule.starts[allowed] + self.iter_span <= codeword.deadline:
            allowed += 1

        run = ldpc.min_sum(codeword.llr, min(limit, allowed), self.matrix)
        count = len(run.zero_syndrome)
        zero_syndrome = run.zero_syndrome[-1]
        codeword.take = cycle
        codeword.iterations = count
        codeword.last_write = first_read + self.schedule.last_writes[count - 1]
        codeword.result = run.bits[-1]
        codeword.flag = 0 if zero_syndrome else 1
        stop = codeword.last_write + STOP_DECISION[self.scenario.lanes]
        if zero_syndrome:
            codeword.path = "engine, zero syndrome"
            self.event(stop, "CORRECTED", codeword)
        elif count < limit:
            codeword.path = "engine, deadline stop"
            self.event(stop, "DEADLINE_STOPS", codeword)
        else:
            codeword.path = "engine, iteration limit"
        return codeword.last_write + tm.UNLOAD_RESERVE

    def engine_refuse(self, codeword, cycle):
        codeword.path = "refused at the deadline"
        self.event(cycle, "DEADLINE_STOPS", codeword)

    # windows and counters
    def retire(self):
        windows = [c for c in self.codewords if not c.dropped]
        for q, codeword in enumerate(c for c in self.codewords if not c.abandoned and not c.blank):
            codeword.q = q
        for codeword in windows:
            if codeword.flag:
                self.event(codeword.window, "FLAGGED", codeword)

        hit = set()
        for event in self.scenario.events:
            if event[1] != "collide":
                continue
            time, _, offset = event
            following = [c for c in windows if c.window >= time]
            if not following:
                raise ScenarioError(f"collide at {time} has no own window after it")
            target = following[0]
            if not 0 <= offset < tm.WINDOW_CYCLES:
                continue
            if target.reset_in_tail >= 0 and target.window + offset > target.reset_in_tail:
                raise ScenarioError(f"collide at {time} falls after the core reset at {target.reset_in_tail}")
            if target.own_index not in hit:
                hit.add(target.own_index)
                self.event(target.window + offset, "CHAIN_COLLISIONS", target)

    def counters(self):
        end = self.scenario.end
        clears = [item if isinstance(item, tuple) else (item, 0) for item in self.clears]
        latest = max((first + length for first, length in clears), default=-1)
        values = dict.fromkeys(COUNTERS, 0)
        for cycle, name, _ in self.events:
            if cycle > end:
                continue
            if cycle > end - tm.COUNTER_LATENCY:
                raise ScenarioError(f"{name} at {cycle} is too close to the end at {end}")
            for first, length in clears:
                if first - tm.COUNTER_LATENCY <= cycle <= first + length + tm.COUNTER_LATENCY:
                    raise ScenarioError(f"{name} at {cycle} is too close to the counter clear at {first}")
            if cycle > latest:
                values[name] += 1
        return values

    def figures(self, values):
        windows = sorted(c.window for c in self.codewords if not c.dropped and c.window <= self.scenario.end)
        cycles = (windows[-1] - windows[0]) / (len(windows) - 1) if len(windows) > 1 else 0
        spill = 100.0 * values["SPILLED"] / values["CAPTURED"] if values["CAPTURED"] else 0
        return {"spill_pct": spill, "codeword_cycles": cycles}

    def run(self):
        self.capture()
        self.predecode()
        self.run_engine()
        self.retire()
        for codeword in self.codewords:
            if not codeword.dropped and codeword.window + tm.WINDOW_CYCLES > self.scenario.end:
                raise ScenarioError(f"window at {codeword.window} runs past the end at {self.scenario.end}")
        return self


class Queue:
    def __init__(self, iter_span):
        self.iter_span = iter_span
        self.waiting = []
        self.spells = []
        self.free_at = 0
        self.not_before = 0

    def enter(self, codeword):
        self.waiting.append(codeword)
        self.spells.append([codeword.decision, None])
        codeword.spell = self.spells[-1]

    def occupied(self, cycle):
        # waiting from the cycle after entry, loading through take + 999, refused through its cycle
        self.spells = [s for s in self.spells if s[1] is None or s[1] >= cycle]
        return sum(1 for entry, leave in self.spells if entry < cycle and (leave is None or cycle <= leave))

    def advance(self, until, block):
        while self.waiting:
            oldest = self.waiting[0]
            cycle = max(self.free_at, oldest.decision + 1, self.not_before)
            if cycle > until:
                return
            self.waiting.pop(0)
            if cycle + tm.LOAD_CYCLES + self.iter_span <= oldest.deadline:
                oldest.spell[1] = cycle + tm.LOAD_CYCLES - 1
                self.free_at = block.engine_take(oldest, cycle)
            else:
                oldest.spell[1] = cycle
                self.not_before = cycle + 1
                block.engine_refuse(oldest, cycle)

    def reset(self, release):
        for codeword in self.waiting:
            codeword.spell[1] = release
        self.waiting = []
        self.spells = []
        self.free_at = release
        self.not_before = release


def clamp_iterations(value):
    return min(max(value, 1), tm.MAX_ITER)


def payload_words(bits):
    payload = bits[:ldpc.PAYLOAD_COLUMNS * ldpc.Z].reshape(tm.PAYLOAD_WORDS, 32).astype(np.uint64)
    return (payload << np.arange(32, dtype=np.uint64)).sum(axis=1).astype(np.uint32)


def report(block, values, out=sys.stdout):
    print(f"ITER_SPAN {block.iter_span} at {block.scenario.lanes} lanes", file=out)
    print("own line  start     L  decision  take  iter  last_write  window  flag  path", file=out)
    for c in block.codewords:
        print(f"{c.own_index:3d} {c.line_index:4d} {c.start:6d} {c.last:6d} {c.decision:8d} {c.take:6d} "
              f"{c.iterations:4d} {c.last_write:10d} {c.window:7d} {c.flag:4d}  {c.path}", file=out)
    for name in COUNTERS:
        print(f"{name} {values[name]}", file=out)
    for name, value in block.figures(values).items():
        print(f"{name} {value:.1f}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    args = parser.parse_args()
    try:
        block = Block(Scenario.read(args.scenario)).run()
        values = block.counters()
    except ScenarioError as error:
        sys.exit(f"block: {error}")
    report(block, values)


if __name__ == "__main__":
    main()
