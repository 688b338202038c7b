#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from block import COUNTERS, Block, Scenario, ScenarioError, payload_words  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def beat_lines(llr):
    nibbles = (llr.astype(int) & 0xF).reshape(-1, 36)[:, ::-1]
    digits = "0123456789abcdef"
    return ["".join(digits[n] for n in row) for row in nibbles]


def write_case(folder):
    block = Block(Scenario.read(folder / "scenario.txt")).run()
    values = block.counters()

    stim = []
    expect = []
    payload = []
    for c in block.codewords:
        stim += beat_lines(c.llr)
        flag = 0 if c.dropped else c.flag
        expect.append(f"{c.own_index} {c.line_index} {c.start} {c.last} {c.window} {flag}")
        if not c.dropped:
            payload += [f"{word:08x}" for word in payload_words(c.result)]

    events = [f"{cycle} {name} {c.own_index}" for cycle, name, c in sorted(block.events, key=lambda e: e[0])
              if cycle <= block.scenario.end]

    counters = [f"{name} {values[name]}" for name in COUNTERS]
    counters += [f"{name} {value:g}" for name, value in block.figures(values).items()]

    (folder / "stim.hex").write_text("\n".join(stim) + "\n" if stim else "")
    (folder / "expect.txt").write_text("\n".join(expect) + "\n" if expect else "")
    (folder / "payload.hex").write_text("\n".join(payload) + "\n" if payload else "")
    (folder / "counters.txt").write_text("\n".join(counters) + "\n")
    (folder / "events.txt").write_text("\n".join(events) + "\n" if events else "")
    return block, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case folders (default: every tests/cases/*)")
    args = parser.parse_args()
    folders = [Path(c) for c in args.cases] or sorted(p.parent for p in (ROOT / "tests" / "cases").glob("*/scenario.txt"))

    failed = False
    for folder in folders:
        try:
            block, values = write_case(folder)
        except ScenarioError as error:
            print(f"{folder.name}: {error}", file=sys.stderr)
            failed = True
            continue
        windows = sum(1 for c in block.codewords if not c.dropped)
        print(f"{folder.name}: {len(block.codewords)} own codewords, {windows} windows, "
              f"SPILLED {values['SPILLED']}, FLAGGED {values['FLAGGED']}, SLOT_OVERFLOWS {values['SLOT_OVERFLOWS']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
