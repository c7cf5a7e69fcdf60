#!/usr/bin/env python3
"""Threshold-voltage mix of placed databases (run under openroad -python)."""

import argparse
import os
import sys
from collections import Counter

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share of the cells")
    args = parser.parse_args()

    over = []
    print(f"{'database':<40}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'SLVT %':>8}")
    for path in args.databases:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        flavors = Counter()
        for inst in db.getChip().getBlock().getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or name.startswith(PHYSICAL):
                continue
            flavors[name.rsplit("_", 1)[-1]] += 1
        cells = sum(flavors.values())
        share = flavors["SL"] / cells if cells else 0.0
        label = os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
        print(f"{label:<40}{cells:>8}{flavors['L']:>8}{flavors['R']:>8}{flavors['SL']:>8}{100 * share:>8.1f}")
        if share > args.limit:
            over.append(label)
    if over:
        print(f"SLVT above {100 * args.limit:.0f}% of the cells: {', '.join(over)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
