#!/usr/bin/env python3
# ============================================================================
# latency.py : tile and element read to delay out latency
# ============================================================================

import argparse
import os
import re
import sys
from collections import deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, CheckError, kit_models, run
from reset_x import rtl_files

TILE_LIMIT = 13
READ_LIMIT = 20


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Verilator reads the RTL as the testbench does, whereas Icarus rejects its
# unpacked array parameters. The kit's own SRAM and cell models are used.
# Files without a timescale take the kit's, so that the harness delays keep
# their meaning in every module.
def simulate(out_dir, sources, timeout):
    objects = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/10ps", "-DFUNCTIONAL", "--top-module", "latency_tb",
               "--Mdir", objects, "-o", "latency_tb"]
    run(command + sources, os.path.join(out_dir, "compile.log"), timeout)
    return run([os.path.join(objects, "latency_tb")], os.path.join(out_dir, "sim.log"), timeout)


def read_events(output):
    events = []
    done = None
    for number, line in enumerate(output.splitlines(), 1):
        if line.startswith("EVENT"):
            fields = line.split()
            try:
                events.append((int(fields[1]), fields[2], [int(field) for field in fields[3:]]))
            except (IndexError, ValueError):
                raise CheckError(f"simulation output line {number}: unparsed: {line!r}")
        elif line.startswith("DONE"):
            done = line
        elif line.startswith("TIMEOUT"):
            raise CheckError(line)
        elif line.strip() and not line.startswith("- "):
            raise CheckError(f"simulation output line {number}: unexpected: {line!r}")
    if done is None:
        raise CheckError("the simulation ended without a summary")
    return events, done


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------
# Every group that enters a tile must leave it with the same slot and group,
# in order. Every element bank read must be followed by one delay stream
# group, in order, and no group may come without a read.
def tile_latencies(events, tiles):
    pending = {tile: deque() for tile in range(tiles)}
    latencies = {tile: [] for tile in range(tiles)}
    for edge, kind, fields in events:
        if kind == "tile_in":
            tile, slot, group = fields
            pending[tile].append((edge, slot, group))
        elif kind == "tile_out":
            tile, slot, group = fields
            if not pending[tile]:
                raise CheckError(f"u_tile{tile}: output at edge {edge} without an input")
            start, in_slot, in_group = pending[tile].popleft()
            if (slot, group) != (in_slot, in_group):
                raise CheckError(f"u_tile{tile}: edge {edge} carries slot {slot} group {group}, "
                                 f"expected slot {in_slot} group {in_group} from edge {start}")
            latencies[tile].append(edge - start)
    for tile, left in pending.items():
        if left:
            raise CheckError(f"u_tile{tile}: {len(left)} inputs never left the tile")
    return latencies


def read_latencies(events, banks):
    pending = {bank: deque() for bank in range(banks)}
    latencies = {bank: [] for bank in range(banks)}
    outputs = 0
    for edge, kind, fields in events:
        if kind == "bank_read":
            pending[fields[0]].append(edge)
        elif kind == "dly_valid":
            outputs += 1
            for bank in range(banks):
                if not pending[bank]:
                    raise CheckError(f"dly_valid at edge {edge} without a read of bank {bank}")
                latencies[bank].append(edge - pending[bank].popleft())
    for bank, left in pending.items():
        if left:
            raise CheckError(f"bank {bank}: {len(left)} reads never reached dly_valid")
    return latencies, outputs


def constant(name, values, limit):
    seen = sorted(set(values))
    if not seen:
        raise CheckError(f"{name}: nothing measured")
    if len(seen) > 1:
        return None, f"{name} varies over {seen}"
    if seen[0] > limit:
        return seen[0], f"{name} is {seen[0]} cycles, over the limit of {limit}"
    return seen[0], None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Measure the tile and element read to delay out latency on the RTL.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tile-limit", type=int, default=TILE_LIMIT)
    parser.add_argument("--read-limit", type=int, default=READ_LIMIT)
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out_dir = os.path.join(ROOT, args.out)
    os.makedirs(out_dir, exist_ok=True)
    harness = os.path.join(ROOT, "tests", "latency", "latency_tb.sv")
    sources = rtl_files(os.path.join(ROOT, args.design)) + [harness] + kit_models()
    output = simulate(out_dir, sources, args.timeout)
    events, done = read_events(output)
    print(done)

    tiles = 1 + max((fields[0] for _, kind, fields in events if kind == "tile_in"), default=-1)
    banks = 1 + max((fields[0] for _, kind, fields in events if kind == "bank_read"), default=-1)
    if tiles == 0 or banks == 0:
        raise CheckError("no tile input or bank read was seen")

    problems = []
    per_tile = tile_latencies(events, tiles)
    for tile in range(tiles):
        seen = sorted(set(per_tile[tile]))
        print(f"u_tile{tile}: {len(per_tile[tile])} groups, latency {seen}")
    tile_figure, problem = constant("tile latency", sum(per_tile.values(), []), args.tile_limit)
    if problem:
        problems.append(problem)

    per_bank, outputs = read_latencies(events, banks)
    for bank in range(banks):
        seen = sorted(set(per_bank[bank]))
        print(f"u_bank{bank}: {len(per_bank[bank])} reads, read to dly_valid {seen}")
    read_figure, problem = constant("element read to delay out", sum(per_bank.values(), []), args.read_limit)
    if problem:
        problems.append(problem)

    match = re.search(r"groups (\d+) expected (\d+)", done)
    if not match or match.group(1) != match.group(2) or int(match.group(1)) != outputs:
        problems.append(f"delay stream groups: {done}, {outputs} matched")

    print(f"FIGURE tile_latency {tile_figure if tile_figure is not None else 'varies'}")
    print(f"FIGURE read_to_out {read_figure if read_figure is not None else 'varies'}")
    if problems:
        print(f"latency: FAIL, {'; '.join(problems)}")
        return 1
    print(f"latency: PASS, tile {tile_figure} (limit {args.tile_limit}), "
          f"read to out {read_figure} (limit {args.read_limit}), {outputs} groups")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"latency: FAIL, {error}")
        sys.exit(1)
