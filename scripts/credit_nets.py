#!/usr/bin/env python3
"""Nets of a routed netlist that compute the issue stage's link credit terms.

Usage: credit_nets.py NETLIST

Evaluates every combinational net whose inputs are only credit and offer flops, on the
exhaustive link_free and link_pending space and on random values of the rest, and prints the
nets equal to link_free > link_pending, to internal_credit of release 1.5 or 1.6, to the owed
turn (force_owed) and its parts, or to their inverses, with their loads. Cell functions come from the kit's TT Liberty files.
"""
import functools
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+pdct\b(.*?)\bendmodule", text, re.S).group(1)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in
                                             re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)})
    return cells


def read_functions():
    functions = {}
    for path in glob.glob(os.environ["FLOW_HOME"] + "/platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*"):
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', cell).group(1)
            functions[name] = {pin: function for pin, function in
                               re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?\bfunction\s*:\s*"([^"]+)"', cell, re.S)}
    return functions


cells = read_netlist(sys.argv[1])
functions = read_functions()
driver = {}
loads = defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        (driver.__setitem__(net, (name, pin)) if pin in OUTPUTS else loads[net].append((name, pin)))

# Flop outputs and the value each stands for (inverted on QN)
sources = {}
flops = {"F%d": "u_wheel.u_queue.free[%d]$_DFFE_PP_", "P%d": "u_pipe.link_pending[%d]$_DFF_P_"}
for bit in range(5):
    for var, flop in flops.items():
        sources[var % bit] = flop % bit
for bit in range(4):
    sources["E%d" % bit] = "u_pipe.expiry_credit[%d]$_DFF_P_" % bit
for group in range(2):
    for bit in range(3):
        sources["T%d%d" % (group, bit)] = "u_pipe.tag_credit[%d][%d]$_DFF_P_" % (group, bit)
for bit in range(4):
    sources["C%d" % bit] = "u_pipe.force_count[%d]$_DFFE_PP_" % bit
sources.update(s="u_pipe.link_sent$_DFF_P_", k="u_wheel.iop_kind[1]$_DFFE_PP_", g="u_wheel.iop_ctx[10]$_DFFE_PP_",
               v="u_wheel.iop_valid$_DFFE_PP_", u="u_wheel.iop_urgent$_DFF_P_", r="u_pipe.core_ready$_DFFE_PP_",
               w="u_wheel.wheel_init_done$_DFF_P_")
flop_nets = {}
for var, flop in sources.items():
    pins = cells[flop][1]
    flop_nets[pins.get("QN", pins.get("Q"))] = (var, "QN" in pins)


@functools.lru_cache(None)
def support(net):
    if net in flop_nets:
        return frozenset([net])
    if net not in driver:
        return None
    master, pins = cells[driver[net][0]]
    if "DFF" in master or "SDF" in master or "TIE" in master or master.startswith("ICG"):
        return None
    found = frozenset()
    for pin, other in pins.items():
        if pin not in OUTPUTS:
            inner = support(other)
            if inner is None:
                return None
            found |= inner
    return found


def value(net, inputs, memo):
    if net in inputs:
        return inputs[net]
    if net not in memo:
        name, pin = driver[net]
        master, pins = cells[name]
        args = {p: value(n, inputs, memo) for p, n in pins.items() if p not in OUTPUTS}
        expression = functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(expression, {}, args) & 1
    return memo[net]


def targets(a):
    free = sum(a["F%d" % b] << b for b in range(5))
    pending = sum(a["P%d" % b] << b for b in range(5))
    expiry = sum(a["E%d" % b] << b for b in range(4))
    tag = sum(a["T%d%d" % (a["g"], b)] << b for b in range(3))
    held = expiry != 0 and tag != 0
    turn = a["r"] and a["w"] and a["v"] and a["u"] and all(a["C%d" % b] for b in range(4))
    owed = turn and expiry != 0
    return {"link_free > link_pending": free > pending,
            "internal_credit 1.5": held and (a["k"] or free > pending),
            "internal_credit 1.6": held and (a["k"] or free + (a["s"] and owed) > pending),
            "turn (valid, urgent, 16th choice)": turn,
            "expiry credit": expiry != 0,
            "force_owed": owed}


sys.setrecursionlimit(100000)
random.seed(1)
samples = [{var: random.randint(0, 1) for var in sources} for _ in range(3000)]
# the owed turn's inputs high in half the samples, so that its terms are told apart
for sample in samples[::2]:
    sample.update({var: 1 for var in ("r", "w", "v", "u", "C0", "C1", "C2", "C3")})
for free in range(32):
    for pending in range(32):
        sample = {var: random.randint(0, 1) for var in sources}
        sample.update({"F%d" % b: (free >> b) & 1 for b in range(5)})
        sample.update({"P%d" % b: (pending >> b) & 1 for b in range(5)})
        samples.append(sample)
for net in sorted(driver):
    inputs = support(net)
    if not inputs:
        continue
    equal = defaultdict(lambda: [True, True])
    for sample in samples:
        got = value(net, {n: sample[flop_nets[n][0]] ^ flop_nets[n][1] for n in inputs}, {})
        for name, want in targets(sample).items():
            equal[name][0] &= got == int(want)
            equal[name][1] &= got != int(want)
    for name, (same, inverse) in equal.items():
        if same or inverse:
            print("%s%s: %s from %s, loads %s" % ("" if same else "~", name, net, driver[net][0],
                                                ", ".join("%s/%s" % load for load in loads[net])))
