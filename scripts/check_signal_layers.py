#!/usr/bin/env python3
# ==============================================================================
# check_signal_layers.py    Routed signal layers of the final DEF
# ==============================================================================

import re
import sys
from collections import Counter

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
              "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_signal_layers.py DEF")

try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

# ------------------------------------------------------------------------------
# Generated vias
# ------------------------------------------------------------------------------

# A generated via names its layers; a fixed via's top layer follows its name.
via_top = {}
section = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) > 1:
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section == "VIAS" and words[0] == "-" and "LAYERS" in words:
        at = words.index("LAYERS")
        via_top[words[1]] = words[at + 3]


def top_of(via):
    if via in via_top:
        return via_top[via]
    match = re.match(r"(TopVia[12]|Via[1-4])", via)
    if not match:
        return None
    return VIA_LAYERS[match.group(1)]


# ------------------------------------------------------------------------------
# Signal routing
# ------------------------------------------------------------------------------

# Pins are left out: the bond pads that carry the chip's ports are drawn on
# TopMetal2 by the pad ring, and only routed wires and vias are judged here.
layers = Counter()
above = []
net = None
in_nets = False
found_nets = False
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "NETS" and len(words) > 1:
        in_nets = True
        found_nets = True
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
        in_nets = False
        continue
    if not in_nets:
        continue
    if words[0] == "-":
        net = words[1]
    for at, word in enumerate(words):
        if word not in ("ROUTED", "NEW", "FIXED", "COVER") or at + 1 >= len(words):
            continue
        layer = words[at + 1]
        used = [layer]
        tail = words[at + 2:]
        if tail and tail[-1] == ";":
            tail = tail[:-1]
        if tail and not tail[-1].startswith(")") and tail[-1] not in ("*",) \
                and not re.match(r"^-?\d+$", tail[-1]) and tail[-1] != "RECT":
            top = top_of(tail[-1])
            if top:
                used.append(top)
        for name in used:
            layers[name] += 1
            if name not in ALLOWED:
                above.append((net, name))

if not found_nets:
    fail("the DEF has no NETS section")
if not layers:
    fail("no routed signal segment found")

for name in sorted(layers):
    print(f"info  {name:10s} {layers[name]:9d} segments and vias")
if above:
    nets = sorted({item[0] for item in above})
    fail(f"{len(above)} signal segments above Metal5 on {len(nets)} nets, first {nets[0]} on "
         f"{above[0][1]}")
print(f"ok    every routed signal segment on Metal1 to Metal5 ({sum(layers.values())} in all)")
