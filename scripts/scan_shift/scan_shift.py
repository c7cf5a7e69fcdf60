#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in Icarus, and check length and polarity."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

PERIOD_NS = 10
ACTIVE_HIGH = ("scan_en", "scan_mode")


def read_chain_file(path):
    """{chain number: (clock, length, scan_in port)} from a level's scan_chains.txt."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) (\S+) (\d+) (\S+) -> ", line)
            if not match:
                raise SystemExit(f"{path}: can't read line: {line.rstrip()}")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4))
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains


def port_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def testbench(module, width, cycles, vector_file, output_file):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    clocks = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        bits = module.bits(port)
        declared = f"[{len(bits) - 1}:0] " if port in module.ranges else ""
        if port in ("scan_in", "scan_out"):
            continue
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port.endswith("clk"):
            clocks.append(port)
            lines.append(f"  reg {port} = 1'b0;")
        elif port in ACTIVE_HIGH or port.endswith("rst_n"):
            lines.append(f"  reg {declared}{port} = '1;")
        else:
            lines.append(f"  reg {declared}{port} = '0;")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] vectors [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer handle;",
        "",
        f"  {module.name} dut ({', '.join(connections + ['.scan_in(scan_in)', '.scan_out(scan_out)'])});",
        "",
        "  initial begin",
        f"    $readmemb(\"{vector_file}\", vectors);",
        f"    handle = $fopen(\"{output_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = vectors[cycle];",
        f"      #{PERIOD_NS // 2};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [
        f"      #{PERIOD_NS // 2 - 1};",
        "      $fdisplay(handle, \"%b\", scan_out);",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $fclose(handle);", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--link", action="append", default=[], help="netlist of a partition below the level")
    parser.add_argument("--chains", action="append", default=[], required=True, metavar="MODULE=scan_chains.txt")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of an SRAM macro")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the testbench, vectors and logs")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pattern-bits", type=int, default=96, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    failures = []
    rows = []

    # Netlists and chain lists
    try:
        level_modules = netlist.read_netlists([args.netlist])
        modules = netlist.read_netlists([args.netlist] + args.link)
    except (netlist.NetlistError, OSError) as error:
        raise SystemExit(f"scan shift: can't read the netlists: {error}")
    instantiated = {instance.master for module in level_modules.values() for instance in module.instances.values()}
    tops = [name for name in level_modules if name not in instantiated]
    if len(tops) != 1:
        raise SystemExit(f"scan shift: {args.netlist} has {len(tops)} top modules {tops}")
    top = tops[0]
    chain_files = {}
    for entry in args.chains:
        name, path = entry.split("=", 1)
        chain_files[name] = read_chain_file(path)
    if top not in chain_files:
        raise SystemExit(f"scan shift: no chain list given for {top}")
    module = modules[top]
    missing = [name for name in chain_files if name != top and name not in modules]
    if missing:
        raise SystemExit(f"scan shift: chain lists given for {missing}, which no netlist defines")
    black_boxes = sorted({instance.master for instance in module.instances.values()
                          if instance.master in chain_files and instance.master not in modules})
    if black_boxes:
        raise SystemExit(f"scan shift: {black_boxes} have no netlist; link them with --link")

    # Trace every chain from the top's ports
    width = len(module.bits("scan_in"))
    tracer = netlist.Tracer(modules, top)
    traced = {}
    for index in range(width):
        try:
            members, inversions, end, segments = tracer.trace(f"scan_in[{index}]")
        except netlist.NetlistError as error:
            failures.append(f"scan_in[{index}]: {error}")
            continue
        if port_index(end) != index:
            failures.append(f"scan_in[{index}] ends on {end}")
        traced[index] = (len(members), inversions, end, segments)

    # Lengths against the chain lists, for every instance of every level
    instances = {"": top}
    for instance in module.instances.values():
        if instance.master in modules:
            instances[instance.name] = instance.master
    seen = set()
    clocks = {}
    for index, (length, _, _, segments) in sorted(traced.items()):
        for scope, entry, count in segments:
            level = instances.get(scope)
            if level not in chain_files:
                failures.append(f"scan_in[{index}]: {count} flops in {scope or top}, which has no chain list")
                continue
            chain = index if scope == "" else port_index(entry)
            listed = chain_files[level].get(chain)
            if listed is None:
                failures.append(f"scan_in[{index}]: chain {chain} of {scope or top} is not in its chain list")
                continue
            seen.add((scope, chain))
            clocks[index] = listed[0]
            if listed[1] != count:
                failures.append(f"scan_in[{index}]: {count} flops in {scope or top} chain {chain}, "
                                f"its chain list says {listed[1]}")
    for scope, level in sorted(instances.items()):
        for chain in sorted(chain_files.get(level, {})):
            if (scope, chain) not in seen:
                failures.append(f"chain {chain} of {scope or top} is reached from no scan_in port")
    scan_flops = 0
    for scope, level in instances.items():
        scan_flops += sum(1 for item in modules[level].instances.values() if netlist.SCAN_FLOPS.match(item.master))
    on_chains = sum(length for length, _, _, _ in traced.values())
    if scan_flops != on_chains:
        failures.append(f"{scan_flops} scan flops in the netlist, {on_chains} on traced chains")

    # Models, vectors and testbench
    models = os.path.join(args.work, "cells.v")
    cell_models.write_models(args.platform, models)
    longest = max((length for length, _, _, _ in traced.values()), default=0)
    cycles = longest + args.pattern_bits
    generator = random.Random(args.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    vector_file = os.path.abspath(os.path.join(args.work, "vectors.txt"))
    with open(vector_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
    output_file = os.path.abspath(os.path.join(args.work, "scan_out.txt"))
    if os.path.exists(output_file):
        os.remove(output_file)
    bench, bench_clocks = testbench(module, width, cycles, vector_file, output_file)
    bench_file = os.path.join(args.work, "scan_shift_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(bench)

    # Simulation
    image = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench_file, models,
                       args.netlist] + args.link + args.macro_model
    run_command = ["vvp", "-n", image]
    log_file = os.path.join(args.work, "simulation.log")
    with open(log_file, "w") as log:
        for command in (compile_command, run_command):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                failures.append(f"{command[0]} exited with {result.returncode}, see {log_file}")
                break

    # Arrival at every scan_out. The flops start unknown, so the first known
    # value marks the chain's length.
    outputs = []
    if os.path.exists(output_file):
        with open(output_file) as handle:
            outputs = [line.strip() for line in handle if line.strip()]
    if len(outputs) != cycles:
        failures.append(f"simulation wrote {len(outputs)} of {cycles} cycles")
        outputs = []
    for index in range(width):
        if index not in traced:
            rows.append((index, clocks.get(index, "-"), "-", "-", "-", "-", "not traced"))
            continue
        length, inversions, _, _ = traced[index]
        if not outputs:
            rows.append((index, clocks.get(index, "-"), length, "-", inversions % 2, 0, "not simulated"))
            continue
        column = [line[width - 1 - index] for line in outputs]
        known = [position for position, value in enumerate(column) if value in "01"]
        if not known:
            failures.append(f"scan_out[{index}] never turns known in {cycles} cycles")
            rows.append((index, clocks[index], length, "never", inversions % 2, 0, "FAIL"))
            continue
        latency = known[0] + 1
        wrong = 0
        checked = 0
        for position in range(latency - 1, cycles):
            expected = streams[index][position + 1 - latency] ^ (inversions % 2)
            checked += 1
            if column[position] != str(expected):
                wrong += 1
        verdict = "PASS"
        if latency != length:
            failures.append(f"scan_out[{index}] turns known after {latency} shifts, the chain has {length} flops")
            verdict = "FAIL"
        if wrong:
            failures.append(f"scan_out[{index}]: {wrong} of {checked} bits differ from scan_in[{index}] "
                            f"{latency} shifts earlier")
            verdict = "FAIL"
        rows.append((index, clocks[index], length, latency, inversions % 2, checked - wrong, verdict))

    # Summary
    with open(args.summary, "w") as handle:
        handle.write(f"scan shift of {top}: {args.netlist}" + "".join(f" + {path}" for path in args.link) + "\n")
        handle.write(f"clocks {' '.join(bench_clocks)} at {PERIOD_NS} ns, scan_mode = scan_en = 1, "
                     f"{cycles} shifts, {args.pattern_bits} bits checked past each chain's length\n\n")
        handle.write(f"{'chain':>5} {'clock':<11} {'flops':>6} {'latency':>8} {'inverted':>9} {'matched':>8}  result\n")
        for row in rows:
            handle.write(f"{row[0]:>5} {row[1]:<11} {row[2]:>6} {row[3]:>8} {row[4]:>9} {row[5]:>8}  {row[6]}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write(f"\nrun time {time.time() - start:.0f} s\n")
        handle.write(f"scan shift {top}: {'FAIL' if failures else 'PASS'}\n")
    with open(args.summary) as handle:
        print(handle.read(), end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
