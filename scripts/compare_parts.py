#!/usr/bin/env python3
"""Drop-in check of the two parts: the 1 GHz grade's RTL equals release 1.2's, and its LEF
abstract has the 850 MHz part's outline, pins (signal and supply) and metal obstructions.

usage: compare_parts.py RTL_DIR_850 RTL_DIR_1G LEF_850 LEF_1G
"""
import filecmp
import os
import re
import sys

METAL = re.compile(r"^(M\d+|V\d+)$")


def rtl_differences(first, second):
    names = sorted(set(os.listdir(first)) | set(os.listdir(second)))
    if not names:
        sys.exit("compare_parts: no RTL in " + first)
    return [name for name in names
            if not (os.path.isfile(os.path.join(first, name)) and os.path.isfile(os.path.join(second, name))
                    and filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False))]


def lef_parts(path):
    """SIZE line, PIN blocks by name, and obstruction shapes by layer."""
    lines = [line.rstrip() for line in open(path) if not line.startswith("#")]
    size = [line.strip() for line in lines if line.strip().startswith("SIZE ")]
    pins, obstructions = {}, {}
    pin, layer, in_obs = None, None, False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin:
            pins[pin].append(" ".join(words))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and layer:
            obstructions[layer].append(" ".join(words))
    if len(size) != 1 or not pins:
        sys.exit(f"compare_parts: {path} has no single SIZE or no pins")
    return size[0], pins, obstructions


def main():
    rtl_850, rtl_1g, lef_850, lef_1g = sys.argv[1:5]
    failures = []
    changed = rtl_differences(rtl_850, rtl_1g)
    if changed:
        failures.append("RTL differs: " + ", ".join(changed))
    print(f"parts: RTL {len(os.listdir(rtl_850))} files compared, {len(changed)} differ")

    size_850, pins_850, obs_850 = lef_parts(lef_850)
    size_1g, pins_1g, obs_1g = lef_parts(lef_1g)
    if size_850 != size_1g:
        failures.append(f"outline {size_1g} against {size_850}")
    missing = sorted(set(pins_850) ^ set(pins_1g))
    moved = sorted(name for name in set(pins_850) & set(pins_1g) if pins_850[name] != pins_1g[name])
    if missing:
        failures.append("pins in one part only: " + ", ".join(missing[:5]))
    if moved:
        failures.append(f"{len(moved)} pins differ, such as " + ", ".join(moved[:5]))
    print(f"parts: {len(pins_1g)} pins compared (signal and supply), {len(missing) + len(moved)} differ")
    metal = sorted(layer for layer in set(obs_850) | set(obs_1g) if METAL.match(layer))
    other = sorted(layer for layer in set(obs_850) ^ set(obs_1g) if not METAL.match(layer))
    blocked = [layer for layer in metal if obs_850.get(layer) != obs_1g.get(layer)]
    if blocked:
        failures.append("metal obstructions differ on " + ", ".join(blocked))
    print(f"parts: obstructions on {len(metal)} metal and via layers compared, {len(blocked)} differ;"
          f" other layers in one part only: {', '.join(other) or 'none'}")
    for failure in failures:
        print("parts: " + failure)
    print("parts " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
