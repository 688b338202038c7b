#!/usr/bin/env python3
"""Count the toggles and the high time of every bit in the dumped window of a VCD file."""

import argparse
import re
import sys

import numpy

FLUSH = 4096
VAR = re.compile(r"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end")


class Signal:
    def __init__(self, width):
        self.width = width
        self.names = []
        self.times = []
        self.values = []
        self.state = None
        self.since = None
        self.toggles = numpy.zeros(width, dtype=numpy.int64)
        self.high = numpy.zeros(width, dtype=numpy.int64)

    def bits(self, values):
        padded = []
        for value in values:
            if len(value) < self.width:
                fill = value[0] if value[0] in "xXzZ" else "0"
                value = value.rjust(self.width, fill)
            padded.append(value[-self.width:])
        raw = numpy.frombuffer("".join(padded).encode(), dtype=numpy.uint8)
        return raw.reshape(len(padded), self.width) == ord("1")

    def flush(self, until=None):
        if not self.values:
            if until is not None and self.state is not None:
                self.high += self.state * (until - self.since)
                self.since = until
            return
        rows = self.bits(self.values)
        times = numpy.array(self.times, dtype=numpy.int64)
        if self.state is None:
            self.state = rows[0]
            self.since = times[0]
            rows = rows[1:]
            times = times[1:]
        states = numpy.vstack([self.state[None, :], rows])
        starts = numpy.concatenate([[self.since], times])
        last = until if until is not None else (times[-1] if len(times) else self.since)
        ends = numpy.concatenate([times, [last]])
        self.toggles += (states[1:] != states[:-1]).sum(axis=0)
        self.high += (states * (ends - starts)[:, None]).sum(axis=0)
        self.state = states[-1]
        self.since = ends[-1]
        self.times.clear()
        self.values.clear()

    def change(self, time, value):
        self.times.append(time)
        self.values.append(value)
        if len(self.values) >= FLUSH:
            self.flush()


def bit_names(name, msb, lsb, width):
    """Names of each bit, MSB first, and the other names that synthesis may give the same bit."""
    if width == 1 and msb is None:
        return [(name, [])]
    if msb is None:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    match = re.fullmatch(r"(.*?)((?:\[\d+\])+)", name)
    base, indices = (match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]) if match else (name, [])
    names = []
    for position in range(width):
        index = msb + step * position
        offset = index - min(msb, lsb)
        aliases = []
        # Synthesis names a one-bit vector as a plain register, may flatten an array of one index
        # into a vector (ports), and joins the inner index of an array of two with the bit index.
        if width == 1:
            aliases.append(name)
        if len(indices) == 1:
            aliases.append(f"{base}[{indices[0] * width + offset}]")
        elif len(indices) == 2:
            aliases.append(f"{base}[{indices[0]}][{indices[1] * width + offset}]")
        names.append((f"{name}[{index}]", aliases))
    return names


def read(path, scope):
    signals = {}
    path_stack = []
    window = [None, None]
    counting = False
    time = 0
    skipped = set()

    with open(path, "r", errors="replace") as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            if line.startswith("$scope"):
                path_stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                path_stack.pop()
            elif line.startswith("$var"):
                match = VAR.match(line.strip())
                if not match:
                    sys.exit(f"FAIL unparsed declaration: {line.strip()}")
                kind, width, code, name, msb, lsb = match.groups()
                if kind in ("parameter", "real", "event", "string"):
                    skipped.add(code)
                    continue
                full = ".".join(path_stack)
                if full != scope and not full.startswith(scope + "."):
                    skipped.add(code)
                    continue
                local = full[len(scope) + 1:]
                name = f"{local}.{name}" if local else name
                width = int(width)
                signal = signals.setdefault(code, Signal(width))
                if signal.width != width:
                    sys.exit(f"FAIL {name}: width {width} against {signal.width} of the same code")
                signal.names.append(bit_names(name, None if msb is None else int(msb),
                                              None if lsb is None else int(lsb), width))

        for line in handle:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                continue
            if first == "$":
                word = line.split()[0]
                if word == "$dumpon" and window[0] is None:
                    window[0] = time
                    counting = True
                elif word == "$dumpoff" and counting:
                    window[1] = time
                    break
                continue
            if not counting:
                continue
            if first in "bBrR":
                value, code = line[1:].split()
                if first in "rR":
                    continue
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            signal = signals.get(code)
            if signal is not None:
                signal.change(time, value)
            elif code not in skipped:
                sys.exit(f"FAIL value for an undeclared code {code!r}")

    if window[0] is None:
        sys.exit("FAIL the dump has no $dumpon, so it holds no window")
    if window[1] is None:
        window[1] = time
    for signal in signals.values():
        signal.flush(until=window[1])
    return signals, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path of the design in the dump")
    parser.add_argument("--period-ps", type=float, required=True, help="period that the activity counts per")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signals, (begin, end) = read(args.vcd, args.scope)
    if not signals:
        sys.exit(f"FAIL no signal under {args.scope}")
    length = end - begin
    if length <= 0:
        sys.exit(f"FAIL empty window {begin} to {end}")
    periods = length / args.period_ps

    bits = {}
    aliases = {}
    for signal in signals.values():
        for names in signal.names:
            for position, (name, others) in enumerate(names):
                figures = (signal.toggles[position] / periods, signal.high[position] / length)
                bits[name] = figures
                for other in others:
                    aliases.setdefault(other, figures)
    count = len(bits)
    with open(args.out, "w") as out:
        out.write(f"# window {begin} to {end} ps, {periods:.1f} periods of {args.period_ps:g} ps\n")
        out.write("# bit, transitions per period, share of the time high\n")
        for name, (toggles, duty) in bits.items():
            out.write(f"{name} {toggles:.6g} {duty:.6g}\n")
        for name, (toggles, duty) in aliases.items():
            if name not in bits:
                out.write(f"{name} {toggles:.6g} {duty:.6g}\n")
    print(f"{count} bits over {periods:.1f} periods ({begin} to {end} ps) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
