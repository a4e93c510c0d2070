#!/usr/bin/env python3
"""Port-group slack of the hand-off SPEF (flat timing of the views) against sign-off's own extraction.

usage: spef_compare.py SIGNOFF_DIR VIEWS_WORK
Sign-off's sta.tsv holds the worst path of each endpoint, so a group's figure there is the worst
over the endpoints whose worst path starts (inputs) or ends (outputs) at one of its ports.
"""
import pathlib
import re
import sys

GROUPS = {
    "core_inputs": ("from", ("ev_valid", "ev_data", "res_ready", "exp_ready")),
    "core_outputs": ("to", ("ev_ready", "res_valid", "res_data", "exp_valid", "exp_data")),
    "tick": ("from", ("tick",)),
    "fabric_inputs": ("from", ("hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready")),
    "fabric_outputs": ("to", ("hreadyout", "hrdata", "hresp")),
}
CASES = (("SS", "setup", "max"), ("FF", "hold", "min"))


def fail(message):
    sys.exit(f"spef_compare: {message}")


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def signoff_worst(path, check):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            slack, endpoint, startpoint = float(fields[4]) * 1000, fields[5], fields[6]
            for group, (side, ports) in GROUPS.items():
                if base(startpoint if side == "from" else endpoint) in ports:
                    worst[group] = min(worst.get(group, slack), slack)
    return worst


def flat_worst(path, check):
    worst = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] in GROUPS and words[1] == check:
            worst[words[0]] = float(words[2])
    return worst


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_compare.py SIGNOFF_DIR VIEWS_WORK")
    signoff, views = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    print("corner group            check   hand-off   sign-off  difference")
    for corner, check, kind in CASES:
        tsv = signoff / "timing" / "func" / corner / "sta.tsv"
        flat = views / f"flat_func_{corner}.slack"
        for path in (tsv, flat):
            if not path.is_file():
                fail(f"missing {path}")
        theirs, ours = signoff_worst(tsv, kind), flat_worst(flat, check)
        for group in GROUPS:
            if group not in theirs or group not in ours:
                fail(f"no {check} figure for {group} at {corner}")
            print(f"{corner:6} {group:16} {check:6} {ours[group]:9.1f} {theirs[group]:10.1f} {ours[group] - theirs[group]:+11.1f}")


if __name__ == "__main__":
    main()
