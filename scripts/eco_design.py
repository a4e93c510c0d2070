#!/usr/bin/env python3
"""Design file of the patched copy: RTL, bench and model paths point into the copy."""
import json
import os
import sys

design_file, copy_root = sys.argv[1], sys.argv[2]
with open(design_file) as handle:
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
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
