#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py    Scan chain trace and shift simulation
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
SPARE_PREFIX = ""
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def bits(expression):
    """Nets of a connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part)]
    select = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]$", expression)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [net_name(expression)]


def read_netlist(path, top, blocks):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {path}")
    drivers = {}
    flops = {}
    outputs = set()
    for statement in match.group(1).split(";"):
        declaration = re.match(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+)\s*$", statement)
        if declaration:
            outputs.add(net_name(declaration.group(1)))
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = ("assign", "assign", net_name(assign.group(2)))
            continue
        cell = STATEMENT.match(statement)
        if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master, instance = cell.group(1), net_name(cell.group(2))
        if master in blocks:
            # Bit k of a block's bus pin, as pin[k]
            pins = {}
            for pin, expression in PIN.findall(cell.group(3)):
                nets = bits(expression)
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]" if len(nets) > 1 or pin not in blocks[master]["scalars"] else pin] = net
            for pin, net in pins.items():
                if pin.split("[")[0] in blocks[master]["outputs"]:
                    drivers[net] = (instance, master, pins | {"__pin__": pin})
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(cell.group(3))}
        if SCAN_FLOP.match(master):
            flops[instance] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, master, pins)
    scalars = set(re.findall(r"^\s*(?:input|output)\s+([A-Za-z_]\w*)\s*;", match.group(1), re.M))
    return drivers, flops, outputs, scalars


# ----------------------------------------------------------------------
# Chain trace, from scan_out back to scan_in
# ----------------------------------------------------------------------

CHAINED = set()


def trace_chain(chain, drivers, flops, blocks):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while net != start:
        if net in visited:
            fail(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
        instance, master, pins = drivers[net]
        if master == "assign":
            net = pins
        elif master in blocks:
            # Through the block's own chain of the same bit
            match = re.match(r"^scan_out\[(\d+)\]$", pins["__pin__"])
            if not match:
                fail(f"chain {chain} leaves block {instance} at {pins['__pin__']}")
            bit = int(match.group(1))
            block_length, block_inversion = blocks[master]["chains"][bit]
            length += block_length
            inversions += block_inversion
            net = pins.get(f"scan_in[{bit}]", "")
        elif instance in flops:
            length += 1
            inversions += 1
            CHAINED.add(instance)
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} passes through {master} {instance} at net {net}")
    return length, inversions % 2


def trace_level(path, top, chains, blocks):
    drivers, flops, outputs, scalars = read_netlist(path, top, blocks)
    found = {chain: trace_chain(chain, drivers, flops, blocks) for chain in range(chains)}
    # Free spare registers stay outside the chains; a spare register that
    # a change has put to use is on a chain and counts as a scan flop.
    spares = [name for name in flops if SPARE_PREFIX and name.startswith(SPARE_PREFIX)]
    used = [name for name in spares if name in CHAINED]
    if spares:
        print(f"{top}: {len(spares) - len(used)} spare registers ({SPARE_PREFIX}*) stay outside the chains, "
              f"{len(used)} are on them")
    return found, len(flops) - len(spares) + len(used), outputs, scalars


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]))
        fail(f"{command[0]} exited with {status}, see {log}")


def judge(log, chains):
    results = {}
    verdict = None
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^SCAN CHAIN (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.startswith("SCAN BENCH "):
            verdict = line.split()[2]
    if verdict is None:
        fail(f"no verdict in {log}")
    failures = 0
    for chain, (length, inversion) in chains.items():
        if chain not in results:
            fail(f"chain {chain} missing from {log}")
        seen_length, seen_inversion, checked, mismatches = results[chain]
        if (seen_length, seen_inversion) != (length, inversion) or checked == 0 or mismatches:
            failures += 1
    return verdict == "PASS" and failures == 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--bench", required=True, help="bench top module")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:CHAINS",
                        help="final netlist of a hardened block placed in the level, and its chain count")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--sources", nargs="+", required=True, help="bench sources")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--pattern", type=int, default=256, help="bits checked at each chain's output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spare-prefix", default="", help="names of spare registers, which no chain holds")
    args = parser.parse_args()
    global SPARE_PREFIX
    SPARE_PREFIX = args.spare_prefix

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist]
    blocks = {}
    for item in args.block:
        match = re.match(r"^(\w+)=(.+):(\d+)$", item)
        if not match:
            fail(f"--block {item} is not MODULE=NETLIST:CHAINS")
        module, path, count = match.group(1), match.group(2), int(match.group(3))
        netlists.append(path)
        if not Path(path).is_file():
            fail(f"missing file {path}")
        block_chains, block_flops, outputs, scalars = trace_level(path, module, count, {})
        if sum(length for length, _ in block_chains.values()) != block_flops:
            fail(f"{module}: some of its {block_flops} scan flops are on no chain")
        blocks[module] = {"chains": block_chains, "outputs": outputs, "scalars": scalars}
        print(f"{module}: chain lengths {' '.join(str(length) for length, _ in block_chains.values())}")
    for path in netlists + args.models + args.sources:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # Chains of the level, through its blocks
    chains, own_flops, _, _ = trace_level(args.netlist, args.top, args.chains, blocks)
    for chain, (length, inversion) in chains.items():
        print(f"chain {chain:2d}  length {length:5d}  inverted {inversion}")
    chained = sum(length for length, _ in chains.values())
    in_blocks = 0
    for module, block in blocks.items():
        copies = len(re.findall(rf"^\s*{module}\s", Path(args.netlist).read_text(), re.M))
        in_blocks += copies * sum(length for length, _ in block["chains"].values())
    if chained - in_blocks != own_flops:
        fail(f"{own_flops} scan flops in {args.top}, {chained - in_blocks} of them on its chains")
    table = out / "chains.hex"
    table.write_text("".join(f"{length:08x}\n{inversion:08x}\n" for length, inversion in chains.values()))

    # Build and shift
    build = out / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", args.bench, "--Mdir", str(build), "-o", "bench",
         *args.models, *netlists, *args.sources], out / "build.log")
    run([str(build / "bench"), "+verilator+rand+reset+2", "+verilator+seed+1", f"+chains={table}",
         f"+pattern={args.pattern}"], out / "shift.log")
    print(Path(out / "shift.log").read_text().rstrip())
    if not judge(out / "shift.log", chains):
        fail(f"a chain does not shift as traced, see {out / 'shift.log'}")
    print(f"SCAN PASS: {args.chains} chains, {chained} flops, {args.pattern} bits each")


if __name__ == "__main__":
    main()
