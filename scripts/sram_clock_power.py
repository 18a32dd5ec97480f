#!/usr/bin/env python3
# ==============================================================================
# sram_clock_power.py    SRAM clock-pin power counted from a dump
# ==============================================================================

import re
import sys


def fail(text):
    print(f"sram_clock_power: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def clock_energies(path):
    """Energy in pJ of each clock pin edge, by the state of its when pins."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        end = match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        if not re.search(r'\bclock\s*:\s*"?true', body):
            continue
        states = []
        for group in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;'
                                 r'\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)\s*\)\s*;\s*\}'
                                 r'\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)\s*\)', body):
            literals = {}
            for term in group.group(1).split("&"):
                term = term.strip()
                literals[term.lstrip("!")] = "0" if term.startswith("!") else "1"
            states.append((literals, float(group.group(2)), float(group.group(3))))
        if states:
            pins[name] = states
    return pins


# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------

usage = "usage: sram_clock_power.py VCD SCOPE INSTANCE=LIBERTY ..."
if len(sys.argv) < 4:
    fail(usage)
vcd, scope = sys.argv[1], sys.argv[2]

energies = {}
for argument in sys.argv[3:]:
    instance, _, liberty = argument.partition("=")
    if not liberty:
        fail(usage)
    pins = clock_energies(liberty)
    if not pins:
        fail(f"{liberty} has no clock pin with state-dependent power")
    energies[instance] = pins

# Every clock pin and the pins of its when conditions, by full scope name
watched = {}
for instance, pins in energies.items():
    for clock, states in pins.items():
        for name in {clock} | {pin for literals, _, _ in states for pin in literals}:
            watched[(f"{scope}/{instance}", name)] = (instance, name)

codes = {}
found = set()
path = []
timescale = None
with open(vcd) as dump:
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = words[1] if len(words) > 1 else None
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and words[2] == "1":
            key = ("/".join(path), words[4])
            if key in watched:
                codes.setdefault(words[3], []).append(watched[key])
                found.add(key)
        elif words[0] == "$enddefinitions":
            break

    if timescale != "1ps":
        fail(f"{vcd} time scale is {timescale}, not 1ps")
    missing = sorted(set(watched) - found)
    if missing:
        fail(f"{len(missing)} SRAM pins not in {vcd}, first {missing[0][0]}/{missing[0][1]}")

    # The state before each time step is the one that an edge in the step
    # sees, so changes are applied after the edges have been counted.
    value = {pin: "x" for pin in watched.values()}
    edges = {(instance, clock): 0 for instance, pins in energies.items() for clock in pins}
    energy = {key: 0.0 for key in edges}
    first = last = None
    changes = []

    def settle():
        for (instance, name), new in changes:
            states = energies[instance].get(name)
            old = value[(instance, name)]
            if states and old in "01" and new in "01" and old != new:
                edges[(instance, name)] += 1
                for literals, rise, fall in states:
                    if all(value[(instance, pin)] == level for pin, level in literals.items()):
                        energy[(instance, name)] += rise if new == "1" else fall
        for pin, new in changes:
            value[pin] = new
        changes.clear()

    for line in dump:
        mark = line[0]
        if mark == "#":
            settle()
            last = int(line[1:])
            if first is None:
                first = last
        elif mark in "01xzXZ":
            for pin in codes.get(line[1:].rstrip("\n"), ()):
                changes.append((pin, mark.lower()))
    settle()

if first is None or last <= first:
    fail(f"{vcd} holds no time span")

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

span_s = (last - first) * 1e-12
total_mw = 0.0
for (instance, clock), picojoules in sorted(energy.items()):
    milliwatts = picojoules * 1e-12 / span_s * 1e3
    total_mw += milliwatts
    print(f"sram {instance} {clock} edges {edges[(instance, clock)]} energy_pj {picojoules:.1f} "
          f"power_mw {milliwatts:.4f}")
print(f"sram_clock_mw {total_mw:.4f} over {span_s * 1e9:.3f} ns")
