#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

POWER_MARGIN = 1.25
RAIL_LIMIT_MA = 0.44          # 0.44 um Metal1 rail at 1 mA/um
ROW_HEIGHT = 3.78
DISTANCE_BINS = (5, 10, 15, 20, 25, 30, 40, 60, 100, 1e9)
WINDOW = (80.0, 15.12)        # one strap pitch by four rows, for the local peak of a zone
STACK_SPAN = 5.0              # um, Via1 cuts of one stack on a rail


class ReadError(Exception):
    pass


# LAYOUT

def read_layout(path):
    """Cell origins, macro boxes and the core rows of a DEF."""
    dbu = None
    cells = {}
    macros = {}
    rows = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if dbu is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                    continue
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    name = name.replace("\\", "")
                    if master.startswith("RM_IHPSG13"):
                        macros[name] = (master, int(x) / dbu, int(y) / dbu)
                    else:
                        cells[name] = (int(x) / dbu, int(y) / dbu)
    if dbu is None or not cells or not macros or not rows:
        raise ReadError(f"{path}: no units, cells, macros or rows")
    return dbu, cells, macros, rows


def zones(macros, macro_size):
    """Zone boxes in um from the macro placement, as the floorplan draws them."""
    def box(pattern):
        xs, ys = [], []
        for name, (master, x, y) in macros.items():
            if re.match(pattern, name):
                width, height = macro_size[master]
                xs += [x, x + width]
                ys += [y, y + height]
        if not xs:
            raise ReadError(f"no macro matches {pattern}")
        return min(xs), min(ys), max(xs), max(ys)

    north_upper = box(r"^u_cost\[[0-3]\]")
    north_lower = box(r"^u_cost\[[4-7]\]")
    south_upper = box(r"^u_cost\[([89]|1[01])\]")
    south_lower = box(r"^u_cost\[1[2-5]\]")
    hist1 = box(r"^u_hist\[1\]")
    hist2 = box(r"^u_hist\[2\]")
    return {
        "cost north": (north_lower[0], north_lower[3], north_lower[2], north_upper[1]),
        "cost south": (south_lower[0], south_lower[3], south_lower[2], south_upper[1]),
        "engine": (north_lower[0], south_upper[3], north_lower[2], north_lower[1]),
        "window": (hist2[0], hist2[3], hist2[2], hist1[1]),
        "centre": (hist1[2], south_upper[3], north_lower[0], north_lower[1]),
    }


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


# SOLVER OUTPUT

def read_power(run):
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise ReadError(f"{path}: no power_mw")


def read_volts(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    with open(path) as handle:
        match = re.search(r'^set ::so::volts "([^"]+)"', handle.read(), re.M)
    if not match:
        raise ReadError(f"{path}: no ::so::volts")
    return float(match.group(1))


def read_segments(run, net):
    path = os.path.join(run, "ir", f"{net}.current.csv")
    rails = defaultdict(list)         # y -> [(x1, x2, amperes)]
    stacks = defaultdict(list)        # y -> [x] of Via1 cuts on the rail
    with open(path) as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader)]
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                amperes = abs(float(amperes))
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read {row}")
            if layer0 == layer1 == "Metal1" and y0 == y1 and x0 != x1:
                rails[y0].append((min(x0, x1), max(x0, x1), amperes))
            elif {layer0, layer1} == {"Metal1", "Metal2"} and y0 == y1:
                stacks[y0].append((x0 if layer0 == "Metal1" else x1, amperes))
    feeds = []                        # (amperes, x, y) of each stack, its Via1 cuts summed
    for y in stacks:
        cuts = sorted(stacks[y])
        group = [cuts[0]]
        for cut in cuts[1:]:
            if cut[0] - group[-1][0] > STACK_SPAN:
                feeds.append((sum(item[1] for item in group), group[0][0], y))
                group = []
            group.append(cut)
        feeds.append((sum(item[1] for item in group), group[0][0], y))
        stacks[y] = sorted(set(item[0] for item in cuts))
    return rails, stacks, feeds


def nearest(sorted_xs, x):
    index = bisect.bisect_left(sorted_xs, x)
    best = math.inf
    for candidate in sorted_xs[max(0, index - 1):index + 1]:
        best = min(best, abs(candidate - x))
    return best


def zone_of(boxes, x, y):
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return "other"


# REPORT

def rail_report(label, rails, stacks, scale, boxes):
    records = []
    for y, segments in rails.items():
        for x1, x2, amperes in segments:
            middle = (x1 + x2) / 2
            distance = nearest(stacks.get(y, []), middle)
            share = amperes * 1000 * scale / RAIL_LIMIT_MA
            records.append((share, middle, y, distance, zone_of(boxes, middle, y)))
    if not records:
        raise ReadError(f"{label}: no Metal1 rail segments")
    records.sort(reverse=True)

    print(f"{label}: worst Metal1 rail segments (share of the DC limit at the scaled power)")
    print(f"  {'share_%':>8} {'x_um':>9} {'y_um':>8} {'to_stack_um':>11} {'stack_pitch_um':>14}  zone")
    seen = set()
    for share, x, y, distance, zone in records:
        key = (y, round(x / 40))
        if key in seen:
            continue
        seen.add(key)
        xs = stacks.get(y, [])
        index = bisect.bisect_left(xs, x)
        pitch = xs[index] - xs[index - 1] if 0 < index < len(xs) else math.inf
        print(f"  {share * 100:8.1f} {x:9.2f} {y:8.2f} {distance:11.2f} {pitch:14.2f}  {zone}")
        if len(seen) == 8:
            break

    print(f"{label}: rail current against distance from the nearest stack, by zone (max and 99th percentile, %)")
    table = defaultdict(lambda: defaultdict(list))
    for share, x, y, distance, zone in records:
        for edge in DISTANCE_BINS:
            if distance < edge:
                table[zone][edge].append(share)
                break
    names = [f"<{edge:g}" if edge < 1e9 else "more" for edge in DISTANCE_BINS]
    print("  " + f"{'zone':12}" + "".join(f"{name:>12}" for name in names))
    for zone in sorted(table):
        cells = []
        for edge in DISTANCE_BINS:
            values = sorted(table[zone][edge])
            if values:
                cells.append(f"{values[-1] * 100:5.1f}/{values[int(0.99 * (len(values) - 1))] * 100:5.1f}")
            else:
                cells.append("-")
        print("  " + f"{zone:12}" + "".join(f"{cell:>12}" for cell in cells))
    return records[0]


def feed_report(label, feeds, scale, boxes):
    print(f"{label}: current of each rail stack (its Via1 cuts), by zone, scaled (uA; max, 99th percentile)")
    table = defaultdict(list)
    for amperes, x, y in feeds:
        table[zone_of(boxes, x, y)].append(amperes * 1e6 * scale)
    for zone in sorted(table):
        values = sorted(table[zone])
        print(f"  {zone:12} {len(values):6d} stacks {values[-1]:8.1f} {values[int(0.99 * (len(values) - 1))]:8.1f}")


def zone_report(label, cells, currents, boxes, scale):
    print(f"{label}: cell current per um of row, scaled (uA/um), zone mean and peak over "
          f"{WINDOW[0]:g} x {WINDOW[1]:g} um windows")
    sums = defaultdict(float)
    windows = defaultdict(float)
    for name, amperes in currents.items():
        if name not in cells:
            continue
        x, y = cells[name]
        zone = zone_of(boxes, x, y)
        sums[zone] += amperes * scale
        windows[(zone, int(x // WINDOW[0]), int(y // WINDOW[1]))] += amperes * scale
    print(f"  {'zone':12} {'box_um':>32} {'mA':>8} {'mean':>7} {'peak':>7}")
    for zone, (x1, y1, x2, y2) in boxes.items():
        row_length = (x2 - x1) * (y2 - y1) / ROW_HEIGHT
        peak = max((value for (name, _, _), value in windows.items() if name == zone), default=0.0)
        peak_per_um = peak / (WINDOW[0] * WINDOW[1] / ROW_HEIGHT)
        print(f"  {zone:12} {f'{x1:.0f},{y1:.0f} {x2:.0f},{y2:.0f}':>32} {sums[zone] * 1000:8.2f} "
              f"{sums[zone] * 1e6 / row_length:7.3f} {peak_per_um * 1e6:7.3f}")


def read_cell_currents(run, volts):
    path = os.path.join(run, "power", "instances.tsv")
    currents = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                currents[fields[0].replace("\\", "")] = float(fields[-1]) / volts
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
    return currents


def main():
    parser = argparse.ArgumentParser(description="Rail currents of the drop solver against the stacks that feed them.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with report.json, ir/ and power/")
    parser.add_argument("--layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of a macro (repeatable)")
    arguments = parser.parse_args()

    try:
        dbu, cells, macros, _ = read_layout(arguments.layout)
        sizes = macro_sizes(arguments.macro_lef)
        missing = {master for master, _, _ in macros.values()} - set(sizes)
        if missing:
            raise ReadError(f"no LEF size for {', '.join(sorted(missing))}")
        boxes = zones(macros, sizes)
        powers = {run: read_power(run) for run in arguments.runs}
        largest = max(powers.values())
        for run in arguments.runs:
            scale = POWER_MARGIN * largest / powers[run]
            print(f"{run}: {powers[run]:.2f} mW, currents scaled by {scale:.3f} to {POWER_MARGIN} x {largest:.2f} mW")
            for net in ("VDD", "VSS"):
                rails, stacks, feeds = read_segments(run, net)
                rail_report(f"{run} {net}", rails, stacks, scale, boxes)
                feed_report(f"{run} {net}", feeds, scale, boxes)
            zone_report(run, cells, read_cell_currents(run, read_volts(run, "VDD")), boxes, scale)
            print()
    except (ReadError, OSError, KeyError) as error:
        print(f"ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
