#!/usr/bin/env python3
"""Spare cells of a final DEF: mix, and the place of each group, as RST tables."""
import collections
import re
import sys

PIN = re.compile(r"\(\s*(spare_g\d+_\w+)\s+(\w+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(spare_g(\d+)_(\w+))\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = collections.defaultdict(list)
    mix = collections.Counter()
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, group, _, master, x, y = match.groups()
        groups[int(group)].append((master, int(x) / units, int(y) / units))
        if not master.startswith("TIE"):
            mix[master] += 1
    if not groups:
        sys.exit("spare_cells: no spare cell in " + sys.argv[1])
    clocks = {}
    nets = text[text.index("\nNETS "):]
    for net in nets.split(";"):
        words = net.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for instance, pin in PIN.findall(net):
            if pin == "CLK":
                clocks[int(instance.split("_")[1][1:])] = words[1]
    total = sum(mix.values())
    print(f"{total} spare cells in {len(groups)} groups, each with its tie cell\n")
    print(".. list-table:: Spare cell mix\n   :header-rows: 1\n\n   * - Cell\n     - Count")
    for master, count in sorted(mix.items()):
        print(f"   * - ``{master}``\n     - {count}")
    print("\n.. list-table:: Spare groups (lower left of the group, µm)\n   :header-rows: 1\n")
    print("   * - Group\n     - x\n     - y\n     - Cells\n     - Flop clock net")
    for group in sorted(groups):
        cells = groups[group]
        x = min(cell[1] for cell in cells)
        y = min(cell[2] for cell in cells)
        clock = clocks.get(group)
        if clock is None:
            sys.exit(f"spare_cells: the flop of group {group} has no clock net")
        print(f"   * - {group}\n     - {x:.1f}\n     - {y:.1f}\n     - {len(cells)}\n     - ``{clock}``")


if __name__ == "__main__":
    main()
