#!/usr/bin/env python3
"""Write a content stamp for a flow stage, touching it only when the inputs change."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        file_digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                file_digest.update(chunk)
        lines.append(f"{file_digest.hexdigest()}  {path}")
    lines.extend(f"value  {value}" for value in sorted(args.value))
    text = "\n".join(lines) + "\n"

    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
