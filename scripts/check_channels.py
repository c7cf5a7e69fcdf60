#!/usr/bin/env python3
"""Widths of the plain channels around the partitions at the top (run under openroad -python)."""

import argparse
import os
import sys

import odb

PARTITIONS = ("acc_bank", "acc_readout")
CHANNEL_LIMIT_UM = 12.0
ROUTING_ONLY = ("TAPCELL", "FILLER", "DECAP", "BUFx", "HB", "INVx", "CKINV", "CKBUF")


def uncovered(span, covers):
    """Parts of span (low, high) left over after removing the covers."""
    parts = [span]
    for low, high in covers:
        remaining = []
        for part_low, part_high in parts:
            if high <= part_low or low >= part_high:
                remaining.append((part_low, part_high))
                continue
            if low > part_low:
                remaining.append((part_low, low))
            if high < part_high:
                remaining.append((high, part_high))
        parts = remaining
    return [part for part in parts if part[1] - part[0] > 1e-6]


def side_geometry(box, side):
    """(position of the side, its span, direction outward) for a box (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = box
    return {"west": (x0, (y0, y1), -1), "east": (x1, (y0, y1), 1),
            "south": (y0, (x0, x1), -1), "north": (y1, (x0, x1), 1)}[side]


def facing(box, other, side):
    """Gap and overlapping span when other lies beyond the given side of box, else None."""
    position, span, outward = side_geometry(box, side)
    opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
    other_position, other_span, _ = side_geometry(other, opposite)
    gap = (other_position - position) * outward
    low, high = max(span[0], other_span[0]), min(span[1], other_span[1])
    if gap < -1e-6 or high - low <= 1e-6:
        return None
    return gap, (low, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's database")
    parser.add_argument("--summary", help="file for the table")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"channels: FAIL, {args.database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"{args.database}: no block")
    scale = block.getDbUnitsPerMicron()

    def micron_box(rect):
        return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)

    die = micron_box(block.getDieArea())
    partitions = {}
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in PARTITIONS:
            partitions[inst.getName()] = micron_box(inst.getBBox())
        elif not master.getName().startswith(ROUTING_ONLY) and inst.isPlaced():
            logic.append(micron_box(inst.getBBox()))

    failures = []
    if not partitions:
        failures.append(f"no instance of {' or '.join(PARTITIONS)} in {args.database}")
    rows = []
    seen = set()
    for name, box in sorted(partitions.items()):
        for side in ("west", "east", "south", "north"):
            position, span, outward = side_geometry(box, side)
            neighbours = []
            for other_name, other in partitions.items():
                if other_name == name:
                    continue
                found = facing(box, other, side)
                if found:
                    neighbours.append((found[0], other_name, found[1]))
            claimed = []
            for gap, other_name, overlap in sorted(neighbours):
                for part in uncovered(overlap, claimed):
                    pair = tuple(sorted((name, other_name)))
                    if (pair, round(gap, 3), round(part[0], 3)) not in seen:
                        seen.add((pair, round(gap, 3), round(part[0], 3)))
                        rows.append((name, side, other_name, gap, part, "channel"))
                    claimed.append(part)

            # The rest of the side faces the die edge. A span shorter than its
            # distance to the edge is the end of a channel measured above, and a
            # wide span over placed logic is one of the top's logic regions
            # (ingress column, control strip), which is not a plain channel.
            edge = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}[side]
            gap = (edge - position) * outward
            for low, high in uncovered(span, claimed):
                width = min(gap, high - low)
                if high - low < gap:
                    kind = "channel end"
                else:
                    kind = "edge channel"
                if width > CHANNEL_LIMIT_UM:
                    if side in ("west", "east"):
                        region = (min(position, edge), low, max(position, edge), high)
                    else:
                        region = (low, min(position, edge), high, max(position, edge))
                    if any(cell[0] < region[2] and cell[2] > region[0] and cell[1] < region[3] and cell[3] > region[1]
                           for cell in logic):
                        kind = "logic region"
                rows.append((name, side, "die edge", width, (low, high), kind))

    lines = [f"{'partition':<11}{'side':<7}{'faces':<11}{'width um':>9}  {'span um':<18}{'kind':<14}result"]
    for name, side, other, gap, (low, high), kind in rows:
        if gap < -1e-6:
            verdict = "FAIL"
            failures.append(f"{name} reaches {-gap:.2f} um past the {side} edge of the die")
        elif kind != "logic region":
            verdict = "PASS" if gap <= CHANNEL_LIMIT_UM + 1e-6 else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{name} {side} to {other}: {gap:.2f} um")
        else:
            verdict = "not judged"
        lines.append(f"{name:<11}{side:<7}{other:<11}{gap:>9.2f}  {f'{low:.2f}-{high:.2f}':<18}{kind:<14}{verdict}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"channels, widest plain channel {CHANNEL_LIMIT_UM:g} um: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
