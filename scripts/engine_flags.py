#!/usr/bin/env python3
"""Counts the engine results of the test cases that the reference model flags although their syndrome is zero."""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ldpc  # noqa: E402
from block import Block, Scenario  # noqa: E402


def main():
    total = 0
    flagged_zero_syndrome = 0
    for scenario in sorted((ROOT / "tests" / "cases").glob("*/scenario.txt")):
        block = Block(Scenario.read(scenario)).run()
        for codeword in block.codewords:
            if not codeword.path.startswith("engine"):
                continue
            total += 1
            if codeword.flag and not np.any(ldpc.syndrome(codeword.result, block.matrix)):
                flagged_zero_syndrome += 1
                print(f"{scenario.parent.name}: own codeword {codeword.own_index}, {codeword.path}, "
                      f"{codeword.iterations} iterations, flagged with a zero syndrome")
    print(f"engine results {total}, flagged with a zero syndrome {flagged_zero_syndrome}")


if __name__ == "__main__":
    main()
