#!/usr/bin/env python3
# ============================================================================
# gate_activity.py : clock gate enables and SRAM selects over the workload
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import OUTPUT_PINS, fail, read_activity, read_netlist


def main():
    parser = argparse.ArgumentParser(description="Clock gate enables and SRAM selects over the workload")
    parser.add_argument("signoff", help="a level's sign-off folder (activity/activity.tcl, layout/final.v)")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--run", default="run 12")
    options = parser.parse_args()

    activity = read_activity(os.path.join(options.signoff, "activity", "activity.tcl"))
    netlist = read_netlist(os.path.join(options.signoff, "layout", "final.v"))
    if options.clock not in activity:
        fail(f"no activity for the clock {options.clock}")
    cycles_per_second = activity[options.clock][0] / 2

    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # Registers behind each gate, through the tree buffers on its output
    def registers(net):
        count, frontier, seen = 0, [net], set()
        while frontier:
            current = frontier.pop()
            for name, pin in loads[current]:
                cell, pins = netlist[name]
                if pin == "CLK" and cell.startswith(("sg13g2_sdf", "sg13g2_df")):
                    count += 1
                elif re.search(r"_(buf|inv)_[0-9]+$", cell):
                    for out_pin, out in pins.items():
                        if out_pin in OUTPUT_PINS and out not in seen:
                            seen.add(out)
                            frontier.append(out)
        return count

    print(f"clock gates, {options.run}, {os.path.abspath(options.signoff)}")
    print(f"{'gate':58} {'enable':>7} {'toggles/cycle':>14} {'gclk/clk':>9} {'registers':>10}")
    gates = sorted(name for name, (cell, _) in netlist.items() if "lgcp" in cell)
    if not gates:
        fail("no clock gates in the netlist")
    total_registers = 0
    weighted = 0.0
    for name in gates:
        cell, pins = netlist[name]
        enable = activity.get(f"{name}.GATE")
        gclk = activity.get(f"{name}.GCLK")
        if enable is None or gclk is None:
            print(f"{name:58} no activity")
            continue
        count = registers(pins["GCLK"])
        total_registers += count
        weighted += count * gclk[0] / activity[options.clock][0]
        print(f"{name:58} {enable[1]:7.3f} {enable[0]/cycles_per_second:14.4f} "
              f"{gclk[0]/activity[options.clock][0]:9.3f} {count:10d}")
    print(f"registers behind gates: {total_registers}, mean gated clock rate {weighted/max(total_registers,1):.3f} of {options.clock}")

    macros = sorted(name for name, (cell, _) in netlist.items() if cell.startswith("RM_"))
    if macros:
        print()
        print(f"SRAM controls, {options.run}: static probability and toggles per cycle of {options.clock}")
        print(f"{'macro':28} {'A_MEN':>7} {'toggles':>8} {'A_REN':>7} {'toggles':>8} {'A_WEN':>7} {'toggles':>8}")
        for name in macros:
            row = []
            for pin in ("A_MEN", "A_REN", "A_WEN"):
                value = activity.get(f"{name}.{pin}")
                row += ["-", "-"] if value is None else [f"{value[1]:.3f}", f"{value[0]/cycles_per_second:.4f}"]
            print(f"{name:28} " + " ".join(f"{field:>{8 if index % 2 else 7}}" for index, field in enumerate(row)))


if __name__ == "__main__":
    main()
