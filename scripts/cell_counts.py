#!/usr/bin/env python3
"""Cell counts of synthesized netlists: logic cells, flops, buffers and totals."""

import os
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(master):
    if not master.endswith(("_L", "_R", "_SL")) or "ASAP7" not in master:
        return "block"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("TIE", "TAP", "FILLER", "DECAP")):
        return "other"
    return "logic"


def count(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    kinds = Counter()
    for master, number in masters.items():
        kinds[kind(master)] += number
    return kinds


def main():
    columns = ["logic", "flop", "clock_gate", "buffer", "other"]
    print(f"{'level':<14}" + "".join(f"{name:>12}" for name in columns) + f"{'cells':>12}{'blocks':>10}")
    for path in sys.argv[1:]:
        level = os.path.basename(os.path.dirname(path))
        kinds = count(path)
        cells = sum(kinds[name] for name in columns)
        print(f"{level:<14}" + "".join(f"{kinds[name]:>12}" for name in columns) + f"{cells:>12}{kinds['block']:>10}")


if __name__ == "__main__":
    main()
