#!/usr/bin/env python3
"""Delay the D input of the bridge's request flop in a flat Yosys netlist."""
import re
import sys

FLOP = "u_bridge_fabric.request_reg"
DELAY_PS = 40
WIRE = "request_d_delayed"

INSTANCE = re.compile(r"^\s*\\(\$_\w+_)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def fail(message):
    sys.exit(f"delay_request: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: delay_request.py NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()

    if len(re.findall(r"^module ", text, re.MULTILINE)) != 1:
        fail("the netlist must hold exactly one module (flat)")
    if WIRE in text:
        fail(f"the netlist already has a net named {WIRE}")

    flops = [m for m in INSTANCE.finditer(text)
             if "DFF" in m.group(1) and m.group(2).lstrip("\\").strip() == FLOP]
    if len(flops) != 1:
        fail(f"found {len(flops)} flops named {FLOP}, expected exactly one")
    flop = flops[0]

    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", flop.group(3), re.DOTALL))
    if set(pins) != {"C", "D", "Q"}:
        fail(f"{FLOP} is a {flop.group(1)} with pins {sorted(pins)}, expected a plain flop (C, D, Q)")
    data = pins["D"].strip()
    if re.fullmatch(r"\d+'[bh][01xzXZ]+", data):
        fail(f"{FLOP} has a constant D input ({data})")
    print(f"delay_request: {FLOP} ({flop.group(1)}) Q {pins['Q'].strip()} D {data}, D delayed by {DELAY_PS} ps")

    # Transport delay, so that the flop samples D as it was DELAY_PS earlier
    body = re.sub(r"\.D\((.*?)\)", f".D({WIRE})", flop.group(3), count=1, flags=re.DOTALL)
    cell = flop.group(0).replace(flop.group(3), body)
    text = text[:flop.start()] + cell + text[flop.end():]
    header = re.search(r"^module [^;]*;\n", text, re.MULTILINE)
    text = text[:header.end()] + f"  reg {WIRE};\n" + text[header.end():]
    delay = f"  always @({data}) {WIRE} <= #{DELAY_PS} {data};\n"
    text = text.replace("\nendmodule", "\n" + delay + "endmodule", 1)

    with open(sys.argv[2], "w") as out:
        out.write("`timescale 1ps/1ps\n" + text)


if __name__ == "__main__":
    main()
