#!/usr/bin/env python3
"""Writes release 1.2's [frozen] table from the clock-gate plan and the leaf drivers that the stage removed."""
import argparse
import json


def toml_list(names):
    lines = []
    line = " "
    for name in names:
        item = json.dumps(name) + ","
        if len(line) + len(item) + 1 > 118:
            lines.append(line)
            line = " "
        line += " " + item
    lines.append(line.rstrip(","))
    return "[\n" + "\n".join(lines) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("removed")
    parser.add_argument("output")
    arguments = parser.parse_args()

    groups = json.load(open(arguments.plan))["groups"]
    flops = sorted(name for group in groups for name in group["flops"])
    removed = sorted(line.strip() for line in open(arguments.removed) if line.strip())
    names = ["power_gate_*"] + removed + flops
    with open(arguments.output, "w") as output:
        output.write("# Written by eco/frozen_except.py from build/power/plan/gates.json and the stage's list of removed\n")
        output.write("# leaf drivers in build/power/flow/reports; regenerate with make power-frozen.\n")
        output.write("[frozen]\n")
        output.write('start = "build/monitor/flow/6_final.odb"\n')
        output.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        output.write(f"except = {toml_list(names)}\n")
        output.write(
            f'reason = "The stage adds {len(groups)} clock gates (power_gate_*, with their enable cells) on region '
            f'nets of the clock trees and moves {len(flops)} flops that held on ungated leaves behind them, so the '
            f'trees gain cells and those flops change driver. The {len(removed)} leaf drivers left without loads '
            f'are removed. Every other start cell keeps its place and every other sink its driver."\n')
    print(f"frozen: {len(groups)} gates, {len(flops)} flops, {len(removed)} removed leaf drivers")


if __name__ == "__main__":
    main()
