#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the control outputs
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (ROOT, CheckError, need, prepare_netlists, kit_models,
                        compile_and_run, scan_width, package_value)

CONTROL = {
    "fdg": ["cmd_ready", "cfg_ack", "dly_valid"],
    "fdg_tile": ["tag_out_valid"],
}


def rtl_files(design):
    try:
        files = json.load(open(need(design)))["files"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read the file list of {design}: {error}")
    return [need(os.path.join(ROOT, name)) for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the control outputs.")
    parser.add_argument("--level", choices=["fdg", "fdg_tile"], default="fdg")
    parser.add_argument("--netlist", help="synthesised or placed netlist (default build/LEVEL/4_place.v)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--design", default="design.json", help="file list for --rtl")
    parser.add_argument("--tile-netlist", default="build/fdg_tile/4_place.v")
    parser.add_argument("--out", help="scratch folder (default build/checks/reset_x/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    level = args.level
    source = "rtl" if args.rtl else "netlist"
    out_dir = os.path.join(ROOT, args.out or f"build/checks/reset_x/{level}_{source}")
    os.makedirs(out_dir, exist_ok=True)

    defines = []
    if args.rtl:
        if level != "fdg":
            raise CheckError("--rtl runs the top, whose file list holds the tile")
        sources = rtl_files(os.path.join(ROOT, args.design))
        chains = package_value("TOP_CHAINS") + package_value("TILES") * package_value("TILE_CHAINS")
        print(f"rtl: {len(sources)} files from {args.design}")
    else:
        netlist = os.path.join(ROOT, args.netlist or f"build/{level}/4_place.v")
        netlists = [netlist]
        if level == "fdg":
            netlists.append(need(os.path.join(ROOT, args.tile_netlist)))
        chains = scan_width(netlist, level)
        sources = prepare_netlists(netlists, out_dir)
    if level == "fdg":
        defines += ["TOP_LEVEL", f"SCAN_CHAINS={chains}"]

    harness = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.sv")
    output = compile_and_run(out_dir, "reset_x_tb", defines, [harness] + sources + kit_models(), [], args.timeout)

    # Each control output must report, and none may be unknown
    results = {}
    window = None
    for line in output.splitlines():
        match = re.match(r"^SIGNAL (\w+) checked (\d+) unknown (\d+)", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            print(line)
        elif line.startswith("WINDOW"):
            window = line
    if window is None:
        raise CheckError("the simulation ended without a summary")
    print(window)
    failed = []
    for name in CONTROL[level]:
        if name not in results:
            raise CheckError(f"no result for {name}")
        checked, unknown = results[name]
        if checked == 0:
            raise CheckError(f"{name} was never sampled")
        if unknown:
            failed.append(name)
    if failed:
        print(f"reset_x: FAIL, {level} {source}: {', '.join(failed)} unknown after reset")
        return 1
    print(f"reset_x: PASS, {level} {source}: {', '.join(CONTROL[level])} known in every cycle after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_x: FAIL, {error}")
        sys.exit(1)
