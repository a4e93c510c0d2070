#!/usr/bin/env python3
"""Design file of the patched copy: RTL, bench and model paths point into the copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, help="core clock period and target of a speed grade, ns")
parser.add_argument("--sdc", help="the grade's functional constraints")
parser.add_argument("--config", help="the grade's layout settings")
parser.add_argument("design_file")
parser.add_argument("copy_root")
args = parser.parse_args()
copy_root = args.copy_root
with open(args.design_file) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        return path
    target = os.path.join(copy_root, path)
    if not os.path.isfile(target):
        sys.exit(f"eco_design: {target} is missing")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

if args.period is not None:
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        sys.exit("eco_design: no single clk entry")
    core[0]["period_ns"] = args.period
    core[0]["target_ns"] = args.period
for key, value in (("sdc", args.sdc), ("config", args.config)):
    if value is None:
        continue
    if not os.path.isfile(value):
        sys.exit(f"eco_design: {value} is missing")
    design["flow"][key] = [value] if key == "sdc" else value
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
