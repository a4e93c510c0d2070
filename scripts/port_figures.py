#!/usr/bin/env python3
"""Worst slack per clock and per port group, and IR drop per rail, from a sign-off run's reports.

usage: port_figures.py SIGNOFF_DIR [MODE]
SIGNOFF_DIR is the folder that holds timing/ and ir/ (build/signoff/pdct after a whole run).
"""
import csv
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")

# port groups as the README names them: (label, ports whose paths count)
GROUPS = [
    ("event in", ("ev_valid", "ev_data", "ev_ready")),
    ("result out", ("res_valid", "res_data", "res_ready")),
    ("expiry out", ("exp_valid", "exp_data", "exp_ready")),
    ("AHB-Lite in", ("haddr", "hwrite", "htrans", "hsize", "hwdata", "hsel", "hready")),
    ("AHB-Lite out", ("hrdata", "hreadyout", "hresp")),
    ("tick", ("tick",)),
]


def fail(message):
    sys.exit(f"port_figures: {message}")


def read_corner(path):
    sinks = {}
    slacks = []
    ports = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "port":
                ports.add(fields[1])
            elif kind == "slack":
                if len(fields) < 7:
                    fail(f"{path}:{number}: short slack line")
                slacks.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not sinks or not slacks or not ports:
        fail(f"{path}: no sink, port or slack lines")
    return sinks, slacks, ports


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def clock_of(pin, sinks):
    return sinks.get(pin.rsplit("/", 1)[0])


def main():
    if len(sys.argv) < 2:
        fail("usage: port_figures.py SIGNOFF_DIR [MODE]")
    root = pathlib.Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"

    clock_worst = {}
    group_worst = {}
    for corner in CORNERS:
        path = root / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            fail(f"missing {path}")
        sinks, slacks, ports = read_corner(path)
        for check, slack, endpoint, startpoint in slacks:
            key_check = "setup" if check == "max" else "hold"
            names = {base(endpoint), base(startpoint)}
            for label, members in GROUPS:
                if names & set(members):
                    key = (label, key_check, corner)
                    group_worst[key] = min(group_worst.get(key, slack), slack)
            if endpoint in ports:
                continue
            clock = clock_of(endpoint, sinks)
            if clock is None:
                continue
            key = (clock, key_check, corner)
            clock_worst[key] = min(clock_worst.get(key, slack), slack)

    print(f"mode {mode}, worst slack in ps (SS / TT / FF)")
    for clock in sorted({key[0] for key in clock_worst}):
        for check in ("setup", "hold"):
            row = [clock_worst.get((clock, check, corner)) for corner in CORNERS]
            print(f"clock {clock:6} {check:5} " + " / ".join("-" if v is None else f"{v * 1000:+.1f}" for v in row))
    for label, _ in GROUPS:
        for check in ("setup", "hold"):
            row = [group_worst.get((label, check, corner)) for corner in CORNERS]
            if all(v is None for v in row):
                fail(f"no {check} path for the {label} ports")
            print(f"ports {label:12} {check:5} " + " / ".join("-" if v is None else f"{v * 1000:+.1f}" for v in row))

    for rail in ("VDD", "VSS"):
        log = root / "ir" / f"{rail}.log"
        if not log.is_file():
            fail(f"missing {log}")
        match = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", log.read_text())
        if not match:
            fail(f"{log}: no percentage drop line")
        volts = root / "ir" / f"{rail}.voltage.csv"
        with open(volts) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            fail(f"{volts}: empty")
        print(f"IR drop {rail}: {match.group(1)} %")


if __name__ == "__main__":
    main()
