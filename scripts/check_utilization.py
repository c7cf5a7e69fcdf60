#!/usr/bin/env python3
"""Utilization of each partition's own core (run under openroad -python)."""

import argparse
import os
import sys

import odb

FILL = ("FILLER", "DECAP")
TAPS = ("TAPCELL",)
LIMITS = {"acc_bank": 0.51, "acc_readout": 0.54}
# The final design may fill the bank to 55%, and no limit goes above these
LOOSEST = {"acc_bank": 0.55, "acc_readout": 0.54}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--limit", action="append", default=[], metavar="LEVEL=FRACTION",
                        help="replaces a level's limit (acc_bank=0.55 for the final design)")
    parser.add_argument("--summary", help="file for the table")
    args = parser.parse_args()
    limits = dict(LIMITS)
    for entry in args.limit:
        level, value = entry.split("=", 1)
        if level not in LOOSEST or float(value) > LOOSEST[level]:
            sys.exit(f"utilization: FAIL, limit {entry} is looser than the specification allows")
        limits[level] = float(value)

    lines = [f"{'level':<12}{'database':<40}{'core um2':>10}{'cells':>10}{'taps':>8}{'macros':>10}"
             f"{'util %':>8}{'no taps %':>10}{'limit %':>9}  result"]
    failures = []
    for path in args.databases:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            failures.append(f"{path}: no block")
            continue
        level = block.getName()
        if level not in limits:
            failures.append(f"{path}: no utilization limit for {level}")
            continue

        # Areas in um2
        scale = block.getDbUnitsPerMicron() ** 2
        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / scale
        cells = taps = macros = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / scale
            name = master.getName()
            if master.isBlock():
                macros += area
            elif name.startswith(FILL):
                continue
            elif name.startswith(TAPS):
                taps += area
            else:
                cells += area
        if core_area <= 0 or cells <= 0:
            failures.append(f"{path}: core {core_area:.1f} um2, cells {cells:.1f} um2")
            continue

        utilization = (cells + taps + macros) / core_area
        without_taps = (cells + macros) / core_area
        verdict = "PASS" if utilization <= limits[level] else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{level}: {100 * utilization:.2f}% over {100 * limits[level]:.0f}%")
        lines.append(f"{level:<12}{path[-39:]:<40}{core_area:>10.1f}{cells:>10.1f}{taps:>8.1f}{macros:>10.1f}"
                     f"{100 * utilization:>8.2f}{100 * without_taps:>10.2f}{100 * limits[level]:>9.0f}  {verdict}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"utilization: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
