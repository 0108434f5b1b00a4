#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
MAX_CHAIN = 250
Q_DELAY_NS = 0.1


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def kit(library, name):
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    return need(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", library, "verilog", name))


# ----------------------------------------------------------------------------
# Kit cells with a delay on every register output
# ----------------------------------------------------------------------------
# The kit models have zero delays, so a register behind a clock gate or a
# clock buffer sees its clock a delta cycle late and takes the value that
# an ungated register has just launched. Each flip-flop and latch is
# therefore wrapped with a small output delay. Clock gates are left as they
# are, since a delay there would open the same race.
def sequential_cells():
    text = open(kit("sg13g2_stdcell", "sg13g2_stdcell.v")).read()
    cells = {}
    for name, ports, body in re.findall(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
        if not re.search(r"\bihp_(dff|latch)", body) or "GCLK" in ports:
            continue
        outputs = []
        inputs = []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            target = outputs if direction == "output" else inputs
            target.extend(item.strip() for item in names.split(","))
        order = [item.strip() for item in ports.split(",")]
        if sorted(order) != sorted(outputs + inputs):
            raise CheckError(f"cannot read the ports of kit cell {name}")
        cells[name] = (order, outputs, inputs)
    if not cells:
        raise CheckError("no register cells found in the kit models")
    return cells


def write_wrappers(cells, path):
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for name, (order, outputs, inputs) in sorted(cells.items()):
            out.write(f"\nmodule delayed_{name} ({', '.join(order)});\n")
            out.write(f"  output {', '.join(outputs)};\n")
            out.write(f"  input  {', '.join(inputs)};\n")
            for pin in outputs:
                out.write(f"  wire cell_{pin};\n")
            pins = [f".{pin}(cell_{pin})" if pin in outputs else f".{pin}({pin})" for pin in order]
            out.write(f"  {name} u_cell ({', '.join(pins)});\n")
            for pin in outputs:
                out.write(f"  assign #{Q_DELAY_NS} {pin} = cell_{pin};\n")
            out.write("endmodule\n")


def delayed_netlist(source, target, cells):
    pattern = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)", re.M)
    counts = {}

    def swap(match):
        if match.group(2) not in cells:
            return match.group(0)
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
        return f"{match.group(1)}delayed_{match.group(2)}{match.group(3)}"

    text = pattern.sub(swap, open(need(source)).read())
    with open(target, "w") as out:
        out.write(text)
    return counts


def prepare_netlists(netlists, out_dir):
    cells = sequential_cells()
    wrappers = os.path.join(out_dir, "delayed_cells.v")
    write_wrappers(cells, wrappers)
    files = [wrappers]
    total = 0
    for index, source in enumerate(netlists):
        target = os.path.join(out_dir, f"netlist{index}_{os.path.basename(source)}")
        counts = delayed_netlist(source, target, cells)
        registers = sum(counts.values())
        total += registers
        summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        print(f"netlist {os.path.relpath(source, ROOT)}: {registers} registers ({summary or 'none'})")
        files.append(target)
    if total == 0:
        raise CheckError("no kit registers in the netlists")
    return files


def kit_models():
    models = [kit("sg13g2_sram", name) for name in SRAM_MODELS]
    models.append(kit("sg13g2_stdcell", "sg13g2_stdcell.v"))
    models.append(kit("sg13g2_stdcell", "sg13g2_udp.v"))
    return models


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Icarus prints one "sorry" line for each conditional path of the kit's
# specify blocks, which it does not time. Those lines are dropped from the
# console and kept in the log.
def run(command, log_path, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"cannot start {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    noise = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
    for line in (result.stdout + result.stderr).splitlines():
        if not noise.search(line) and command[0] == "iverilog":
            print(line)
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {os.path.relpath(log_path, ROOT)})")
    return result.stdout


def compile_and_run(out_dir, top, defines, sources, plusargs, timeout):
    image = os.path.join(out_dir, "sim.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", top]
    command += [f"-D{define}" for define in defines]
    run(command + sources, os.path.join(out_dir, "compile.log"), timeout)
    return run(["vvp", "-n", image] + plusargs, os.path.join(out_dir, "sim.log"), timeout)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def read_chains(path):
    header = re.compile(r"^chain (\d+) (\S+) (\d+) flops scan_in\[(\d+)\] to scan_out\[(\d+)\]$")
    chains = {}
    current = None
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip("\n")
        match = header.match(line)
        if match:
            index, root, count, port_in, port_out = match.groups()
            if port_in != port_out:
                raise CheckError(f"{path}:{number}: chain runs between different ports")
            port = int(port_in)
            if port in chains:
                raise CheckError(f"{path}:{number}: port {port} listed twice")
            current = chains[port] = {"root": root, "count": int(count), "flops": []}
        elif current is not None and re.match(r"^  \S+$", line):
            current["flops"].append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for port, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {port} says {chain['count']} flops and lists {len(chain['flops'])}")
        if chain["count"] > MAX_CHAIN:
            raise CheckError(f"{path}: chain {port} holds {chain['count']} flops, over {MAX_CHAIN}")
    return {port: chain["count"] for port, chain in chains.items()}


def scan_width(netlist, module):
    text = open(need(netlist)).read()
    match = re.search(rf"module\s+{module}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {module}")
    widths = {}
    for port in ("scan_in", "scan_out"):
        found = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port};", match.group(2), re.M)
        if not found:
            raise CheckError(f"{netlist}: module {module} has no {port} bus")
        widths[port] = int(found.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"{netlist}: scan_in and scan_out differ in width")
    return widths["scan_in"]


def package_value(name):
    text = open(need(os.path.join(ROOT, "rtl", "fdg_pkg.sv"))).read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise CheckError(f"rtl/fdg_pkg.sv: no integer {name}")
    return int(match.group(1))


# At the top, the ports that the top's own chains leave free carry the tile
# chains: port TOP_CHAINS + t * TILE_CHAINS + k is chain k of u_tile<t>.
def top_lengths(top_chains, tile_chains, ports):
    lengths = dict(top_chains)
    own = package_value("TOP_CHAINS")
    per_tile = package_value("TILE_CHAINS")
    tiles = package_value("TILES")
    for tile in range(tiles):
        for chain, count in tile_chains.items():
            port = own + tile * per_tile + chain
            if port in lengths:
                raise CheckError(f"port {port} is listed by the top and by u_tile{tile}")
            lengths[port] = count
    missing = [port for port in range(ports) if port not in lengths]
    if missing:
        raise CheckError(f"no chain listed for scan ports {missing}")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["fdg_tile", "fdg"], default="fdg_tile")
    parser.add_argument("--netlist", help="placed or final netlist (default build/LEVEL/4_place.v)")
    parser.add_argument("--chains", help="chain list (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--tile-netlist", default="build/fdg_tile/4_place.v")
    parser.add_argument("--tile-chains", default="build/fdg_tile/scan_chains.txt")
    parser.add_argument("--out", help="scratch folder (default build/checks/scan/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    level = args.level
    netlist = os.path.join(ROOT, args.netlist or f"build/{level}/4_place.v")
    chains = os.path.join(ROOT, args.chains or f"build/{level}/scan_chains.txt")
    out_dir = os.path.join(ROOT, args.out or f"build/checks/scan/{level}")
    os.makedirs(out_dir, exist_ok=True)

    ports = scan_width(netlist, level)
    lengths = read_chains(chains)
    netlists = [netlist]
    defines = [f"SCAN_CHAINS={ports}"]
    if level == "fdg":
        tile_netlist = os.path.join(ROOT, args.tile_netlist)
        netlists.append(need(tile_netlist))
        lengths = top_lengths(lengths, read_chains(os.path.join(ROOT, args.tile_chains)), ports)
        defines.append("TOP_LEVEL")
    unknown = [port for port in lengths if port >= ports]
    if unknown:
        raise CheckError(f"chains listed on ports {unknown}, beyond the {ports} scan ports")
    missing = [port for port in range(ports) if port not in lengths]
    if missing:
        raise CheckError(f"no chain listed for scan ports {missing}")

    length_file = os.path.join(out_dir, "lengths.hex")
    with open(length_file, "w") as out:
        for port in range(ports):
            out.write(f"{lengths[port]:04x}\n")

    sources = [os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    sources += prepare_netlists(netlists, out_dir) + kit_models()
    output = compile_and_run(out_dir, "scan_shift_tb", defines, sources, [f"+lengths={length_file}"], args.timeout)

    # Every chain must report, and the harness must reach its summary
    results = {}
    summary = None
    for line in output.splitlines():
        match = re.match(r"^CHAIN (\d+) length (\d+) delivered (-?\d+) (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.group(4)
            print(line)
        elif line.startswith("SHIFTED"):
            summary = line
        elif line.startswith("scan_shift_tb:"):
            raise CheckError(line)
    if summary is None:
        raise CheckError("the simulation ended without a summary")
    print(summary)
    absent = [port for port in range(ports) if port not in results]
    if absent:
        raise CheckError(f"no result for chains {absent}")
    failed = [port for port, verdict in results.items() if verdict != "PASS"]
    if failed:
        print(f"scan_shift: FAIL, {level}: chains {failed} do not deliver the pattern after their length")
        return 1
    print(f"scan_shift: PASS, {level}: {ports} chains, longest {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
