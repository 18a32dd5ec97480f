#!/usr/bin/env python3
# ==============================================================================
# ir_report.py    Static IR drop report and hot spots
# ==============================================================================

import argparse
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

GENERATOR       = "scripts/ir_report.py"

BUDGET_PCT      = 2.0
POWER_SCALE     = 1.25
HOT_TILE_UM     = 50.0
HOT_TILE_PCT    = 1.0
HOT_CLOCK_PCT   = 1.0
PICTURE_TILE_UM = 20.0
PIXELS_PER_TILE = 4
LISTED          = 10
DROOP_ALIGN     = "rllrrrrr"
UNTIMED_CELLS   = re.compile(r"sg13g2_(tiehi|tielo|antennanp)$")

RAILS           = ("VDD", "VSS")
VOLTAGE_HEADER  = "Instance,Terminal,Layer,X location,Y location,Voltage"
POWER_HEADER    = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
GROUPS          = ("clock", "macro", "sequential", "combinational", "pad")
FIGURES         = ["power_mw", "ir_drop_pct", "ir_drop_mv", "die_width_um", "die_height_um"] + \
                  [f"{group}_power_mw" for group in GROUPS]


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Sign-off results
# ------------------------------------------------------------------------------

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise InputError(f"{path}: cannot parse: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_log(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.log")
    patterns = {
        "supply_v": r"Supply voltage\s*:\s*(\S+)\s*V",
        "power_w": r"Total power\s*:\s*(\S+)\s*W",
        "drop_v": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
    }
    with open_input(path) as stream:
        text = stream.read()
    values = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path} has no line for {name}")
        try:
            values[name] = float(match.group(1))
        except ValueError:
            raise InputError(f"{path}: cannot parse {match.group(0)!r}")
    return values


def read_voltages(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    names, xs, ys, volts = [], [], [], []
    with open_input(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                xs.append(float(fields[3]))
                ys.append(float(fields[4]))
                volts.append(float(fields[5]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            names.append(fields[0].replace("\\", ""))
    if not names:
        raise InputError(f"{path} holds no pin")
    pins = {"name": names, "x": np.array(xs), "y": np.array(ys), "volts": np.array(volts)}
    for key in ("x", "y", "volts"):
        if not np.all(np.isfinite(pins[key])):
            raise InputError(f"{path} has a value that is not a number in {key}")
    return pins


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    cells, watts = {}, {}
    with open_input(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            cells[fields[0]] = fields[1]
            watts[fields[0]] = total
    if not cells:
        raise InputError(f"{path} holds no instance")
    return cells, watts


# The timer lists an instance as a clock cell when one of its outputs carries
# a clock, which takes in gates and muxes that the CTS names do not.
def read_clock_cells(folder):
    path = os.path.join(folder, "power", "clocks.log")
    names = set()
    finished = False
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split(None, 2)
            if words[:1] == ["GROUP"]:
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
                if words[1] == "clock":
                    names.add(words[2].strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise InputError(f"{path} is incomplete")
    if not names:
        raise InputError(f"{path} lists no clock cell")
    return names


# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

def pin_drop(pins, rail, supply):
    return supply - pins["volts"] if rail == "VDD" else pins["volts"].copy()


def worst_by_instance(pins, drop):
    worst = {}
    for name, value, volts, x, y in zip(pins["name"], drop, pins["volts"], pins["x"], pins["y"]):
        if name not in worst or value > worst[name][0]:
            worst[name] = (value, volts, x, y)
    return worst


def tile_map(pins, drop, tile_um, width_um, height_um):
    columns = math.ceil(width_um / tile_um)
    rows = math.ceil(height_um / tile_um)
    column = np.clip((pins["x"] // tile_um).astype(int), 0, columns - 1)
    row = np.clip((pins["y"] // tile_um).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drop)
    worst[np.isneginf(worst)] = np.nan
    return worst


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# 5 by 7 glyphs, one hex byte a row, the low five bits from left to right
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", ".": "00000000000C0C", ",": "000000000C0408",
    "%": "18190204081303", "-": "0000001F000000", "(": "02040808080402", ")": "08040202020408",
    ":": "000C0C000C0C00", "/": "00010204081000", "=": "00001F001F0000", "+": "0004041F040400",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "a": "00000E010F110F", "b": "1010161911111E",
    "c": "00000E1010110E", "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808",
    "g": "000F11110F010E", "h": "10101619111111", "i": "04000C0404040E", "j": "0200060202120C",
    "k": "10101214181412", "l": "0C04040404040E", "m": "00001A15151111", "n": "00001619111111",
    "o": "00000E1111110E", "p": "00001E11111E10", "q": "00000F11110F01", "r": "00001619101010",
    "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D", "v": "00001111110A04",
    "w": "0000111115150A", "x": "0000110A040A11", "y": "000011110F010E", "z": "00001F0204081F",
}
FONT = {char: bytes.fromhex(rows) for char, rows in GLYPHS.items()}


def draw_text(image, x, y, text, scale=2, colour=(0, 0, 0)):
    for char in text:
        rows = FONT.get(char, bytes(7))
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale
    return x


def draw_frame(image, left, top, right, bottom, colour=(0, 0, 0)):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


# Turbo colours at tenths of the scale
TURBO = np.array([
    (48, 18, 59), (68, 90, 204), (62, 156, 254), (24, 214, 203), (70, 247, 131),
    (162, 252, 60), (225, 221, 55), (254, 164, 49), (239, 90, 17), (194, 36, 3), (122, 4, 3),
], dtype=float)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.linspace(0.0, 1.0, len(TURBO))
    channels = [np.interp(fraction, stops, TURBO[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).round().astype(np.uint8)


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    parts = [b"\x89PNG\r\n\x1a\n", chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    for key, value in notes.items():
        parts.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    parts.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    parts.append(chunk(b"IEND", b""))
    with open(path, "wb") as stream:
        stream.write(b"".join(parts))


def draw_rail(path, rail, tiles, scaled, hot, worst, source):
    rows, columns = tiles.shape
    side = max(rows, columns) * PIXELS_PER_TILE
    left, top = 80, 70
    bar_left = left + side + 40
    width, height = bar_left + 24 + 300, top + side + 60
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    millivolts_per_pct = scaled["supply_mv"] / 100.0

    # Tiles
    top_pct = max(BUDGET_PCT, math.ceil(np.nanmax(tiles) / millivolts_per_pct / 0.5) * 0.5)
    full_scale = top_pct * millivolts_per_pct
    cells = colours(np.nan_to_num(tiles, nan=0.0) / full_scale)
    cells[np.isnan(tiles)] = (225, 225, 225)
    cells = cells[::-1].repeat(PIXELS_PER_TILE, axis=0).repeat(PIXELS_PER_TILE, axis=1)
    image[top:top + cells.shape[0], left:left + cells.shape[1]] = cells
    draw_frame(image, left - 1, top - 1, left + columns * PIXELS_PER_TILE, top + rows * PIXELS_PER_TILE)

    def pixel(x_um, y_um):
        scale = PIXELS_PER_TILE / PICTURE_TILE_UM
        return left + int(x_um * scale), top + rows * PIXELS_PER_TILE - 1 - int(y_um * scale)

    # Hot spots and worst pin
    for x_um, y_um in hot:
        x0, y1 = pixel(x_um, y_um)
        x1, y0 = pixel(x_um + HOT_TILE_UM, y_um + HOT_TILE_UM)
        draw_frame(image, x0, y0, x1, y1)
    x, y = pixel(worst["x"], worst["y"])
    image[y - 6:y + 7, x - 1:x + 2] = (0, 0, 0)
    image[y - 1:y + 2, x - 6:x + 7] = (0, 0, 0)

    # Axes
    die_um = max(rows, columns) * PICTURE_TILE_UM
    for mark in range(0, int(die_um) + 1, 500):
        x, y = pixel(mark, mark)
        if x < left + columns * PIXELS_PER_TILE:
            image[top + rows * PIXELS_PER_TILE:top + rows * PIXELS_PER_TILE + 5, x] = (0, 0, 0)
            draw_text(image, x - 6 * len(str(mark)), top + rows * PIXELS_PER_TILE + 10, str(mark))
        if y >= top:
            image[y, left - 6:left] = (0, 0, 0)
            draw_text(image, left - 12 - 12 * len(str(mark)), y - 7, str(mark))
    draw_text(image, left + columns * PIXELS_PER_TILE - 24, top + rows * PIXELS_PER_TILE + 32, "um")

    # Colour scale
    bar = colours(np.linspace(1.0, 0.0, side))[:, None, :].repeat(24, axis=1)
    image[top:top + side, bar_left:bar_left + 24] = bar
    draw_frame(image, bar_left - 1, top - 1, bar_left + 24, top + side)
    marks = {BUDGET_PCT: "limit", HOT_TILE_PCT: "hot spot"}
    for step in range(int(round(top_pct / 0.5)) + 1):
        pct = step * 0.5
        y = top + side - 1 - int(round(pct / top_pct * (side - 1)))
        label = f"{pct:.1f}%  {pct * millivolts_per_pct:.0f} mV"
        image[y, bar_left + 24:bar_left + 30] = (0, 0, 0)
        if pct in marks:
            image[max(y - 1, top):y + 2, bar_left - 6:bar_left + 30] = (0, 0, 0)
            label += f"  {marks[pct]}"
        draw_text(image, bar_left + 36, y - 7, label)

    # Titles
    draw_text(image, left, 12, f"{rail} static drop at {POWER_SCALE:g} x {scaled['load_mw']:.1f} mW,"
                                f" worst of each {PICTURE_TILE_UM:g} um tile")
    draw_text(image, left, 36, f"worst {worst['scaled_mv']:.2f} mV ({worst['scaled_pct']:.2f}%) at +,"
                                f" {HOT_TILE_UM:g} um hot spots framed, grey holds no pin")
    write_png(path, image, {"Software": GENERATOR, "Source": source})


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows, align):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [text.rjust(width) if side == "r" else text.ljust(width)
                 for text, width, side in zip(row, widths, align)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def ruled(title):
    return ["", title, "-" * len(title)]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop report of a sign-off run")
    parser.add_argument("signoff", nargs="?", default="build/signoff/camden")
    parser.add_argument("report", nargs="?", default="build/ir_report")
    options = parser.parse_args()

    try:
        figures = read_figures(options.signoff)
        logs = {rail: read_log(options.signoff, rail) for rail in RAILS}
        pins = {rail: read_voltages(options.signoff, rail) for rail in RAILS}
        cells, watts = read_instances(options.signoff)
        clock_names = read_clock_cells(options.signoff)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    notes = []

    # Supply and load
    supply = logs["VDD"]["supply_v"]
    if not supply > 0:
        print(f"FAIL  supply of {supply} V in VDD.log")
        return 1
    supply_mv = supply * 1000.0
    load_mw = figures["power_mw"] - figures["pad_power_mw"]
    for rail in RAILS:
        solved_mw = logs[rail]["power_w"] * 1000.0
        if abs(solved_mw - load_mw) > 0.01 * load_mw:
            failures.append(f"{rail}.log solved {solved_mw:.2f} mW, report.json gives {load_mw:.2f} mW "
                            f"without pads, so the two come from different runs")
    scaled = {"supply_mv": supply_mv, "load_mw": load_mw}
    budget_mv = BUDGET_PCT / 100.0 * supply_mv
    hot_tile_mv = HOT_TILE_PCT / 100.0 * supply_mv
    hot_clock_mv = HOT_CLOCK_PCT / 100.0 * supply_mv

    for rail in RAILS:
        outside = (pins[rail]["x"] < 0) | (pins[rail]["x"] > figures["die_width_um"]) | \
                  (pins[rail]["y"] < 0) | (pins[rail]["y"] > figures["die_height_um"])
        if outside.any():
            failures.append(f"{rail}: {int(outside.sum())} pins lie outside the die")

    # Drop by rail
    drops, worst_pins, by_instance = {}, {}, {}
    for rail in RAILS:
        drop = pin_drop(pins[rail], rail, supply)
        drops[rail] = drop
        at = int(np.argmax(drop))
        worst_pins[rail] = {
            "name": pins[rail]["name"][at], "x": pins[rail]["x"][at], "y": pins[rail]["y"][at],
            "mv": drop[at] * 1000.0, "scaled_mv": drop[at] * 1000.0 * POWER_SCALE,
        }
        worst_pins[rail]["scaled_pct"] = worst_pins[rail]["scaled_mv"] / supply_mv * 100.0
        by_instance[rail] = worst_by_instance(pins[rail], drop)
        logged_mv = logs[rail]["drop_v"] * 1000.0
        if abs(logged_mv - worst_pins[rail]["mv"]) > 0.006 * logged_mv + 0.001:
            notes.append(f"{rail}.voltage.csv worst drop {worst_pins[rail]['mv']:.3f} mV, "
                         f"{rail}.log {logged_mv:.3f} mV")
    worst_mv = max(worst_pins[rail]["mv"] for rail in RAILS)
    if abs(worst_mv - figures["ir_drop_mv"]) > 0.01:
        notes.append(f"worst drop of the voltage files {worst_mv:.3f} mV, report.json ir_drop_mv "
                     f"{figures['ir_drop_mv']:.3f} mV")

    # Supply droop of each instance that draws current
    drawing = [name for name, value in watts.items() if value > 0 and not UNTIMED_CELLS.match(cells[name])]
    droops = {}
    for name in drawing:
        if name not in by_instance["VDD"] or name not in by_instance["VSS"]:
            continue
        vdd, vss = by_instance["VDD"][name], by_instance["VSS"][name]
        droops[name] = (vdd[0] + vss[0], vdd[1], vss[1], vdd[2], vdd[3])
    unseen = len(drawing) - len(droops)
    if unseen:
        failures.append(f"{unseen} instances that draw current have no pin in one of the voltage files")
    clock_cells = {name for name in droops if name.startswith("clkbuf") or name in clock_names}
    unknown = clock_names - set(cells)
    if unknown:
        failures.append(f"{len(unknown)} clock cells of clocks.log are not in instances.tsv, "
                        f"first {sorted(unknown)[0]}")

    # Hot spots
    hot = {rail: [] for rail in RAILS}
    hot_lines = []
    closest = []
    for rail in RAILS:
        tiles = tile_map(pins[rail], drops[rail] * 1000.0 * POWER_SCALE, HOT_TILE_UM,
                         figures["die_width_um"], figures["die_height_um"])
        row, column = np.unravel_index(np.nanargmax(tiles), tiles.shape)
        closest.append([f"{rail} tile", f"{column * HOT_TILE_UM:.0f},{row * HOT_TILE_UM:.0f}",
                        f"{tiles[row, column]:.2f}", f"{hot_tile_mv:.1f}",
                        f"{tiles[row, column] / hot_tile_mv * 100:.0f}"])
        rows, columns = np.nonzero(np.nan_to_num(tiles, nan=0.0) > hot_tile_mv)
        for row, column in sorted(zip(rows, columns), key=lambda at: -tiles[at]):
            x0, y0 = column * HOT_TILE_UM, row * HOT_TILE_UM
            hot[rail].append((x0, y0))
            hot_lines.append(f"hot spot {rail} tile {x0:.0f},{y0:.0f} to {x0 + HOT_TILE_UM:.0f},"
                             f"{y0 + HOT_TILE_UM:.0f} um, {tiles[row, column]:.2f} mV "
                             f"({tiles[row, column] / supply_mv * 100:.2f}%)")
    clock_ranked = sorted(clock_cells, key=lambda name: -droops[name][0])
    if clock_ranked:
        droop_mv = droops[clock_ranked[0]][0] * 1000.0 * POWER_SCALE
        closest.append([f"clock {clock_ranked[0]}", f"{droops[clock_ranked[0]][3]:.0f},"
                        f"{droops[clock_ranked[0]][4]:.0f}", f"{droop_mv:.2f}", f"{hot_clock_mv:.1f}",
                        f"{droop_mv / hot_clock_mv * 100:.0f}"])
    for name in clock_ranked:
        droop_mv = droops[name][0] * 1000.0 * POWER_SCALE
        if droop_mv <= hot_clock_mv:
            break
        hot_lines.append(f"hot spot clock cell {name} ({cells[name]}) at {droops[name][3]:.0f},"
                         f"{droops[name][4]:.0f} um, {droop_mv:.2f} mV ({droop_mv / supply_mv * 100:.2f}%)")

    # Text
    lines = [f"# Generated by {GENERATOR} from {options.signoff}", "",
             "Static IR drop", "=" * 14]
    lines += ruled("Supply and load")
    lines += table(["Item", "Value", "Note"], [
        ["Supply", f"{supply:.3f} V", "VDD.log"],
        ["Load at the run", f"{load_mw:.2f} mW", f"power_mw {figures['power_mw']:.2f} less pads "
                                                  f"{figures['pad_power_mw']:.2f}"],
        [f"Load at {POWER_SCALE:g} times", f"{load_mw * POWER_SCALE:.2f} mW", "drop scaled linearly"],
        ["Budget per rail", f"{budget_mv:.1f} mV", f"{BUDGET_PCT:g}% at {POWER_SCALE:g} times"],
    ], "lrl")
    lines += ruled("Drop by rail")
    rail_rows = []
    for rail in RAILS:
        worst = worst_pins[rail]
        rail_rows.append([rail, f"{worst['mv']:.3f}", f"{worst['mv'] / supply_mv * 100:.2f}",
                          f"{worst['scaled_mv']:.3f}", f"{worst['scaled_pct']:.2f}",
                          f"{worst['scaled_mv'] / budget_mv * 100:.1f}", worst["name"],
                          f"{worst['x']:.1f},{worst['y']:.1f}"])
    lines += table(["Rail", "Run mV", "Run %", "Scaled mV", "Scaled %", "Budget %", "Worst pin", "At um"],
                   rail_rows, "lrrrrrlr")
    lines += ruled("Power by group (report.json)")
    power_rows = [[group, f"{figures[f'{group}_power_mw']:.2f}",
                   f"{figures[f'{group}_power_mw'] / figures['power_mw'] * 100:.1f}"] for group in GROUPS]
    power_rows.append(["total", f"{figures['power_mw']:.2f}", "100.0"])
    lines += table(["Group", "mW", "Share %"], power_rows, "lrr")

    def droop_rows(names):
        rows = []
        for rank, name in enumerate(names, 1):
            droop, vdd, vss, x, y = droops[name]
            rows.append([str(rank), name, cells[name], f"{x:.1f},{y:.1f}", f"{vdd:.6f}", f"{vss:.6f}",
                         f"{droop * 1000:.3f}", f"{droop * 1000 * POWER_SCALE:.3f}"])
        return rows

    droop_header = ["#", "Instance", "Cell", "At um", "VDD V", "VSS V", "Drop mV", "Scaled mV"]
    ranked = sorted(droops, key=lambda name: -droops[name][0])
    lines += ruled("Worst instances (VDD drop plus VSS rise, tie cells and diodes left out)")
    lines += table(droop_header, droop_rows(ranked[:LISTED]), DROOP_ALIGN)
    lines += ruled(f"Worst clock cells ({len(clock_cells)} in the clock network)")
    lines += table(droop_header, droop_rows(clock_ranked[:LISTED]), DROOP_ALIGN)
    lines += ruled("Hot spots")
    lines += [f"  A {HOT_TILE_UM:g} um tile over {hot_tile_mv:.1f} mV on one rail, or a clock cell over "
              f"{hot_clock_mv:.1f} mV on the two rails together, at {POWER_SCALE:g} times the load.", ""]
    lines += table(["Closest", "At um", "Scaled mV", "Bar mV", "Bar %"], closest, "lrrrr") + [""]
    lines += [f"  {line}" for line in hot_lines] or ["  none"]

    # Output
    os.makedirs(options.report, exist_ok=True)
    for rail in RAILS:
        tiles = tile_map(pins[rail], drops[rail] * 1000.0 * POWER_SCALE, PICTURE_TILE_UM,
                         figures["die_width_um"], figures["die_height_um"])
        picture = os.path.join(options.report, f"{rail}_drop.png")
        draw_rail(picture, rail, tiles, scaled, hot[rail], worst_pins[rail], options.signoff)
        print(f"wrote {picture}")
    text = os.path.join(options.report, "ir_report.txt")
    with open(text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {text}")

    for note in notes:
        print(f"note  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    for line in hot_lines:
        print(f"FAIL  {line}")
    if failures or hot_lines:
        return 1
    print(f"ok    no hot spot, worst {max(pin['scaled_mv'] for pin in worst_pins.values()):.2f} mV "
          f"of {budget_mv:.1f} at {POWER_SCALE:g} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
