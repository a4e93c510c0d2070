#!/usr/bin/env python3
"""Spare cells of a final DEF against the plan: 20 groups of the planned mix, each input tied low by
its group's tie cell, no output loaded, every flop clocked from the clk or hclk port through
buffers only, two groups on hclk. Spares that an ECO has wired in are named after the DEF, and
each of them must be off its tie net and drive a load.

usage: check_spares.py DEF [USED_SPARE ...]"""
import collections
import re
import sys

MIX = {"INVx2": 3, "NAND2x1": 3, "NOR2x1": 3, "AOI21x1": 1, "OAI21x1": 1, "AOI22x1": 1, "OAI22x1": 1,
       "AO22x1": 2, "DFFHQNx1": 1}
GROUPS = 20
HCLK_GROUPS = 2
INPUTS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2"}
INPUT_COUNT = {"INVx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 3, "OAI21x1": 3, "AOI22x1": 4, "OAI22x1": 4,
               "AO22x1": 4, "DFFHQNx1": 1}
OUTPUTS = {"Y", "QN", "L", "H"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def main():
    text = open(sys.argv[1]).read()
    used = set(sys.argv[2:])
    masters = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for line in components.splitlines():
        match = COMPONENT.match(line)
        if match:
            masters[match.group(1)] = match.group(2)
    pins_of_net = {}
    net_of_pin = {}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in nets.split(";"):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = block.split("+")[0]
        pins = CONNECTION.findall(head)
        pins_of_net[words[1]] = pins
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = words[1]
    driver = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            if pin in OUTPUTS:
                driver[net] = instance

    groups = collections.defaultdict(list)
    for instance, master in masters.items():
        match = re.match(r"spare_g(\d+)_", instance)
        if match:
            groups[int(match.group(1))].append(instance)
    logic = [name for name, master in masters.items()
             if not re.match(r"(TAPCELL|FILLER|DECAP)", master) and not master.startswith("fakeram")]
    spares = [name for members in groups.values() for name in members if not masters[name].startswith("TIE")]
    check("groups", len(groups) == GROUPS, f"{len(groups)} groups, planned {GROUPS}")
    share = 100.0 * len(spares) / max(1, len(logic))
    check("share", 0.9 <= share <= 1.2,
          f"{len(spares)} spare cells of {len(logic)} placed logic cells ({share:.2f}%), planned about 1%")

    wrong_mix = []
    untied = []
    loaded = []
    unclocked = []
    clock_ports = collections.Counter()
    for group, members in sorted(groups.items()):
        ties = [name for name in members if masters[name].startswith("TIELO")]
        mix = collections.Counter(masters[name].split("_")[0] for name in members if name not in ties)
        if len(ties) != 1 or dict(mix) != MIX:
            wrong_mix.append(group)
            continue
        low = net_of_pin.get((ties[0], "L"))
        tied = collections.Counter(instance for instance, pin in pins_of_net.get(low, []) if pin in INPUTS)
        for name in members:
            if name in ties or name in used:
                continue
            if tied[name] != INPUT_COUNT[masters[name].split("_")[0]]:
                untied.append(f"{name} ({tied[name]} tied)")
            for (instance, pin), net in net_of_pin.items():
                if instance != name:
                    continue
                if pin in INPUTS and net != low:
                    untied.append(f"{name}/{pin}")
                if pin in OUTPUTS and len(pins_of_net[net]) > 1:
                    loaded.append(f"{name}/{pin}")
            if masters[name].startswith("DFF"):
                port = clock_root(net_of_pin.get((name, "CLK")), pins_of_net, driver, masters, net_of_pin)
                if port is None:
                    unclocked.append(name)
                else:
                    clock_ports[port] += 1
    spare_names = {name for members in groups.values() for name in members}
    idle = []
    for name in sorted(used):
        if name not in spare_names or masters[name].startswith("TIE"):
            idle.append(f"{name} (no spare)")
            continue
        group = int(re.match(r"spare_g(\d+)_", name).group(1))
        ties = [member for member in groups[group] if masters[member].startswith("TIELO")]
        low = net_of_pin.get((ties[0], "L")) if len(ties) == 1 else None
        inputs = [net for (instance, pin), net in net_of_pin.items() if instance == name and pin in INPUTS]
        outputs = [net for (instance, pin), net in net_of_pin.items() if instance == name and pin in OUTPUTS]
        if low in inputs or not any(len(pins_of_net[net]) > 1 for net in outputs):
            idle.append(name)
    check("used", not idle, f"{len(used)} spares named as wired in, {len(idle)} of them still tied or unloaded {idle[:3]}")
    check("mix", not wrong_mix, f"{len(wrong_mix)} groups off the planned mix and one tie cell {wrong_mix[:3]}")
    check("inputs_tied", not untied, f"{len(untied)} spare inputs not on their group's tie net {untied[:3]}")
    check("outputs_open", not loaded, f"{len(loaded)} spare outputs with a load {loaded[:3]}")
    check("flop_clocks", not unclocked and clock_ports["hclk"] == HCLK_GROUPS,
          f"{clock_ports['clk']} flops on clk and {clock_ports['hclk']} on hclk (planned {HCLK_GROUPS}), "
          f"{len(unclocked)} on neither {unclocked[:3]}")
    print(f"check_spares: {len(failures)} failed")
    sys.exit(1 if failures else 0)


def clock_root(net, pins_of_net, driver, masters, net_of_pin):
    for _ in range(40):
        if net is None:
            return None
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN" and pin in ("clk", "hclk"):
                return pin
        source = driver.get(net)
        if source is None or not re.match(r"(BUF|INV|CKINV|HB)", masters.get(source, "")):
            return None
        net = net_of_pin.get((source, "A"))
    return None


if __name__ == "__main__":
    main()
