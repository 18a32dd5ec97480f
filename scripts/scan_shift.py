#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Flush every scan chain of the placed netlist
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
MAX_CYCLES = 4096
SCAN_MASTERS = re.compile(r"sg13g2_sdfrbpq?_[12]$")
LOCKUP_MASTER = re.compile(r"sg13g2_dllrq_1$")
# Hold repair puts delay cells into scan paths beside buffers.
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
PHYSICAL_CELLS = "sg13g2_Filler* sg13g2_Corner bondpad_*"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


class CheckError(Exception):
    pass


def run(command, log, seconds):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exit {result.returncode}, see {log}")
    print(f"step  {os.path.basename(command[0])} {time.time() - start:.1f} s")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def write_netlist(database, fault, work):
    netlist = os.path.join(work, "camden_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{database}}}\n")
        if fault:
            stream.write(f"source {{{fault}}}\n")
        stream.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", script],
        os.path.join(work, "write_netlist.log"), 600)
    for line in open(os.path.join(work, "write_netlist.log")):
        if line.strip() and not line.startswith("[INFO"):
            print(f"info  openroad {line.rstrip()}")
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckError(f"{netlist} not written")
    return netlist


def read_netlist(netlist):
    text = open(netlist).read()
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    net_value = re.compile(r"^(" + identifier + r"|\d+'b[01])?$")
    alias = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*$", re.S)
    skip = re.compile(r"^\s*(module|endmodule|input|output|inout|wire)\b", re.S)

    cells = {}
    loads = {}
    aliases = {}
    for statement in text.split(";"):
        if not statement.strip() or skip.match(statement):
            continue
        match = alias.match(statement)
        if match:
            target, source = (re.sub(r"\s+", " ", side.strip()) for side in match.groups())
            aliases[target] = source
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"netlist statement not parsed: {statement.strip()[:80]}")
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin_name, value in pin.findall(body):
            value = value.strip()
            # Macro buses are written as concatenations.
            nets = value[1:-1].split(",") if value.startswith("{") and value.endswith("}") else [value]
            nets = [re.sub(r"\s+", " ", net.strip()) for net in nets]
            for net in nets:
                if not net_value.match(net):
                    raise CheckError(f"pin {name}/{pin_name} not parsed: {net}")
                loads.setdefault(net, []).append((name, pin_name))
            pins[pin_name] = nets[0] if len(nets) == 1 else nets
        if len(pins) != len(re.findall(r"(?:^|,)\s*\.\w+\(", body)):
            raise CheckError(f"pins of {name} not parsed: {body.strip()[:80]}")
        cells[name] = (master, pins)
    for target, source in aliases.items():
        loads.setdefault(source, []).extend(loads.get(target, []))
    return cells, loads


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def next_scan_load(cells, loads, net):
    nets = [net]
    for depth in range(12):
        further = []
        found = []
        for net in nets:
            for name, pin_name in loads.get(net, []):
                master = cells[name][0]
                if pin_name == "SCD" and SCAN_MASTERS.match(master):
                    found.append((name, "flop"))
                elif pin_name == "D" and LOCKUP_MASTER.match(master):
                    found.append((name, "latch"))
                elif pin_name == "A" and name.startswith("u_scan_out_"):
                    found.append((name, "end"))
                elif pin_name == "A" and BUFFER_MASTER.match(master):
                    further.append(cells[name][1].get("X", ""))
        if len(found) > 1:
            return None, f"forks into {', '.join(name for name, _ in found[:3])}"
        if found:
            return found[0], ""
        nets = [net for net in further if net]
        if not nets:
            break
    return None, "reaches no scan pin"


def trace_chain(cells, loads, chain):
    pad = cells.get(f"u_pad_rx_data_{chain}")
    if pad is None or not pad[1].get("p2c"):
        raise CheckError(f"u_pad_rx_data_{chain} missing from the netlist")
    net = pad[1]["p2c"]
    flops = 0
    latches = 0
    visited = set()
    last = f"u_pad_rx_data_{chain}"
    while True:
        load, problem = next_scan_load(cells, loads, net)
        if load is None:
            return flops, latches, f"after {last} ({flops} flops) {problem}"
        name, kind = load
        if kind == "end":
            if name != f"u_scan_out_{chain}":
                return flops, latches, f"ends at {name}"
            return flops, latches, ""
        if name in visited:
            return flops, latches, f"loops at {name}"
        visited.add(name)
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        last = name
        net = cells[name][1].get("Q", "")


def read_report(report):
    if not os.path.isfile(report):
        raise CheckError(f"chain report {report} missing")
    lengths = {}
    for line in open(report):
        match = re.match(r"^chain\s+(\d+)\s+(\d+) flops$", line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"chain report {report} lists {len(lengths)} chains, not {CHAINS}")
    return lengths


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def build_models(work):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ]
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    for path in libraries + srams:
        if not os.path.isfile(path):
            raise CheckError(f"{path} missing")
    models = os.path.join(work, "liberty_cells.v")
    commands = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"],
        os.path.join(work, "liberty_cells.log"), 300)
    if "module sg13g2_slgcp_1" in open(models).read():
        raise CheckError("Liberty models now hold sg13g2_slgcp_1, drop tests/scan_shift_cells.v")
    return [models] + srams


def simulate(netlist, models, cycles, work):
    bench = "tests/scan_shift_tb.sv"
    gate_model = "tests/scan_shift_cells.v"
    for path in (bench, gate_model):
        if not os.path.isfile(path):
            raise CheckError(f"{path} missing")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--build-jobs", "3",
         "--top-module", "scan_shift_tb", "-Mdir", objects,
         bench, netlist, gate_model] + models,
        os.path.join(work, "verilator.log"), 1500)
    log = os.path.join(work, "simulation.log")
    run([os.path.join(objects, "Vscan_shift_tb"), f"+cycles={cycles}"], log, 600)
    return open(log).read().splitlines()


def parse_simulation(lines):
    delays = {}
    finished = None
    for line in lines:
        match = re.match(r"^chain (\d+) delay (\d+)$", line)
        if match:
            delays[int(match.group(1))] = int(match.group(2))
            continue
        match = re.match(r"^chain (\d+) delay none, (\d+) ones in (\d+) cycles$", line)
        if match:
            delays[int(match.group(1))] = None
            print(f"info  tx_data[{match.group(1)}] gave {match.group(2)} ones in {match.group(3)} cycles")
            continue
        match = re.match(r"^SCAN SHIFT (DONE|FAIL)(.*)$", line)
        if match:
            finished = match.group(1) + match.group(2)
            continue
        if line.startswith("info  "):
            print(line)
            continue
        if re.match(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: |Verilator: )", line):
            continue
        raise CheckError(f"simulation line not parsed: {line}")
    if finished is None:
        raise CheckError("simulation ended without its last line")
    if finished not in ("DONE", "FAIL"):
        raise CheckError(f"simulation stopped: SCAN SHIFT {finished}")
    if sorted(delays) != list(range(CHAINS)):
        raise CheckError(f"simulation reported {len(delays)} chains, not {CHAINS}")
    return delays


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--report", help="flow chain report, default 7_scan_chains.log beside the database")
    parser.add_argument("--fault", help="Tcl step sourced after read_db")
    parser.add_argument("--work", default="build/owncheck/scan_shift")
    options = parser.parse_args()

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT not set")
    if not os.path.isfile(options.database):
        raise CheckError(f"{options.database} missing, run make place")
    if options.fault and not os.path.isfile(options.fault):
        raise CheckError(f"{options.fault} missing")
    report = options.report or os.path.join(os.path.dirname(options.database), "7_scan_chains.log")
    reported = read_report(report)

    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)
    netlist = write_netlist(options.database, options.fault, options.work)
    cells, loads = read_netlist(netlist)
    print(f"info  {netlist}, {len(cells)} cells")

    traced = {}
    problems = {}
    latches = 0
    for chain in range(CHAINS):
        flops, chain_latches, problem = trace_chain(cells, loads, chain)
        traced[chain] = flops
        problems[chain] = problem
        latches += chain_latches
    print(f"info  {latches} lockup latches on the chains")

    longest = max(reported.values())
    cycles = min(2 * longest + 128, MAX_CYCLES)
    models = build_models(options.work)
    delays = parse_simulation(simulate(netlist, models, cycles, options.work))

    print()
    print("chain  report  traced  shifted  result")
    failures = 0
    for chain in range(CHAINS):
        delay = delays[chain]
        faults = []
        if problems[chain]:
            faults.append(f"trace {problems[chain]}")
        elif traced[chain] != reported[chain]:
            faults.append(f"traced {traced[chain]} flops against {reported[chain]} in the report")
        if delay is None:
            faults.append("pattern never reaches tx_data")
        elif delay != reported[chain]:
            faults.append(f"shifted by {delay}, not {reported[chain]}")
        shifted = "none" if delay is None else str(delay)
        print(f"{chain:5d}  {reported[chain]:6d}  {traced[chain]:6d}  {shifted:>7}  {'ok' if not faults else 'FAIL'}")
        for fault in faults:
            print(f"FAIL  chain {chain} {fault}")
        failures += bool(faults)

    if failures:
        print(f"scan_shift: FAIL {failures} of {CHAINS} chains")
        return 1
    print(f"scan_shift: PASS {CHAINS} chains, {sum(reported.values())} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    start = time.time()
    try:
        status = main()
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        status = 1
    print(f"info  {time.time() - start:.0f} s")
    sys.exit(status)
