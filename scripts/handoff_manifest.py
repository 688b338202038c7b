#!/usr/bin/env python3
"""Check the hand-off views and write their manifest, with sizes, checksums, run and commit."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

NOTES = """\
Notes

The block is baguio_ldpc, one hard macro that the ONU places four times in a
row with abutting edges. The GDS is the flow's merged final GDS. The LEF
abstract holds the outline, the pins and the metal of every layer as
obstructions. Its M7 obstructions and pins stay clear of the reserved M7
stripes (4.096 um every 12.288 um from the west edge, and one more ending at
the east edge), which are free for the ONU's routing.

baguio_ldpc.v is the routed netlist without taps, fillers and decaps.
baguio_ldpc_physical.v also holds them, with the VDD and VSS connections of
every cell. Tie cells drive signals and are in both.

There is one Liberty model and one SPEF for each of SS, TT and FF, each
written in a session that loaded only its own corner. The kit's extraction
rules hold a single RC model, so the three SPEF files are extracted from the
routed database with the same model and differ only if the extraction does.

{latency}

baguio_ldpc_func.sdc and baguio_ldpc_shift.sdc are the functional and shift
constraints with every value resolved, read at SS against the routed design
with its SS parasitics. Clocks are propagated. Port delays count from the
clock pin of one register whose arrival is nearest the mean arrival of the
tree (-reference_pin), so they follow the tree at every corner.
"""


def run_name(path):
    for part in reversed(os.path.realpath(path).split(os.sep)):
        if re.fullmatch(r"r\d+[a-z]?", part):
            return part
    return None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(repo):
    head = subprocess.run(["git", "-C", repo, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", repo, "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"FAIL git: {head.stderr or status.stderr}")
    return head.stdout.strip() + (" modified" if status.stdout.strip() else "")


def values(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def clock_figures(path, clock):
    """Tree latency from the clock pin's clock_tree_path arcs and the clock-to-output range."""
    with open(path) as handle:
        text = handle.read()
    pins = re.split(r"\n\s*pin\(", text)
    tree = {}
    outputs = []
    for pin in pins[1:]:
        name = pin.split('"')[1] if pin.startswith('"') else pin.split(")")[0]
        for arc in re.split(r"\n\s*timing\(\)", pin)[1:]:
            kind = re.search(r"timing_type : (\w+);", arc)
            if not kind:
                continue
            delays = [values(table) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);", arc)]
            delays = [value for table in delays for value in table]
            if name == clock and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                tree.setdefault(kind.group(1), []).extend(delays)
            elif kind.group(1) == "rising_edge" and f'related_pin : "{clock}"' in arc:
                outputs.extend(delays)
    return tree, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff_dir")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--results", required=True)
    parser.add_argument("--run", help="run name, by default the r<n> folder above the results")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    manifest = os.path.join(args.handoff_dir, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    failed = False
    for view in args.views:
        path = os.path.join(args.handoff_dir, view)
        if not os.path.isfile(path):
            print(f"FAIL missing view {view}")
            failed = True
        elif os.path.getsize(path) == 0:
            print(f"FAIL empty view {view}")
            failed = True
    if failed:
        return 1

    run = args.run or run_name(args.results)
    if not run:
        print(f"FAIL no run name in {args.results}: give the run")
        return 1

    # The latency counts as folded in when no clock-to-output arc is shorter than the earliest
    # register of the tree, which a model without the tree would undercut by the whole latency.
    latency = []
    for view in args.views:
        if not view.endswith(".lib"):
            continue
        tree, outputs = clock_figures(os.path.join(args.handoff_dir, view), args.clock)
        if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"} or not outputs:
            print(f"FAIL {view}: no clock tree arcs or clock-to-output arcs on {args.clock}")
            return 1
        earliest = min(tree["min_clock_tree_path"])
        latest = max(tree["max_clock_tree_path"])
        shortest = min(outputs)
        if shortest < earliest:
            print(f"FAIL {view}: clock-to-output {shortest:.1f} ps is below the tree's "
                  f"{earliest:.1f} ps, so the latency is not in the arcs")
            return 1
        latency.append(f"  {view:<22} tree {earliest:6.1f} to {latest:6.1f} ps, "
                       f"clock-to-output from {shortest:6.1f} ps")
    latency_text = (
        f"The clock latency of {args.clock} is folded into the arcs of each model. Clocks were\n"
        "propagated when the models were written, so a clock-to-output arc holds the insertion\n"
        "delay of its launching register and a setup or hold arc that of its capturing register.\n"
        "The clock pin also carries min_clock_tree_path and max_clock_tree_path arcs with the\n"
        "earliest and latest insertion, for clock tree balancing at the top. They are not an\n"
        "extra latency. The top times its own tree up to the clock pin and adds nothing for\n"
        "the block's tree.\n\n" + "\n".join(latency))

    rows = []
    for view in args.views:
        path = os.path.join(args.handoff_dir, view)
        rows.append(f"{view:<26} {os.path.getsize(path):>12}  {checksum(path)}")

    text = [
        "baguio_ldpc hand-off views",
        "",
        f"run      {run}",
        f"commit   {commit(args.repo)}",
        f"results  {os.path.realpath(args.results)}",
        "",
        f"{'file':<26} {'bytes':>12}  sha256",
        *rows,
        "",
        NOTES.format(latency=latency_text),
    ]
    with open(manifest, "w") as handle:
        handle.write("\n".join(text))
    print(f"{manifest}: {len(rows)} views of run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
