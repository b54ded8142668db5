#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from decimal import Decimal, InvalidOperation

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
EDGE_ORDER = {"north": 0, "south": 1, "west": 2, "east": 3, "inside": 4}


class CheckError(Exception):
    pass


# TCL VALUES

def tcl_words(text):
    return re.findall(r'"(?:[^"\\]|\\.)*"|\[|\]|\{|\}|[^\s\[\]{}"]+', text)


def tcl_value(words, position):
    word = words[position]
    if word == "[":
        if position + 1 >= len(words) or words[position + 1] != "list":
            raise CheckError("only [list ...] commands are understood")
        items = []
        position += 2
        while position < len(words) and words[position] != "]":
            item, position = tcl_value(words, position)
            items.append(item)
        if position >= len(words):
            raise CheckError("unclosed [list")
        return items, position + 1
    if word == "{":
        items = []
        position += 1
        while position < len(words) and words[position] != "}":
            item, position = tcl_value(words, position)
            items.append(item)
        if position >= len(words):
            raise CheckError("unclosed {")
        return items, position + 1
    if word in ("]", "}"):
        raise CheckError(f"unexpected '{word}'")
    if word.startswith('"'):
        return word[1:-1], position + 1
    return word, position + 1


def read_setup(path):
    with open(path) as handle:
        text = handle.read()
    setting = {}
    for name in ("sources", "volts"):
        lines = re.findall(rf"^\s*set\s+::so::{name}\s+(.+?)\s*$", text, re.M)
        if len(lines) != 1:
            raise CheckError(f"{path}: {len(lines)} lines set ::so::{name}, one expected")
        words = tcl_words(lines[0])
        try:
            value, position = tcl_value(words, 0)
        except (CheckError, IndexError) as error:
            raise CheckError(f"{path}: ::so::{name} cannot be read ({error})")
        if position != len(words):
            raise CheckError(f"{path}: ::so::{name} has trailing words")
        setting[name] = value

    sources = []
    if not isinstance(setting["sources"], list) or not setting["sources"]:
        raise CheckError(f"{path}: ::so::sources is empty")
    for source in setting["sources"]:
        try:
            layer, box = source
            if not isinstance(layer, str) or len(box) != 4:
                raise ValueError
            x0, y0, x1, y1 = (int(value) for value in box)
        except (ValueError, TypeError):
            raise CheckError(f"{path}: source {source} is not a layer and four coordinates")
        if x0 >= x1 or y0 >= y1:
            raise CheckError(f"{path}: source box {box} is empty")
        sources.append((layer, (x0, y0, x1, y1)))
    try:
        volts = float(setting["volts"])
    except (ValueError, TypeError):
        raise CheckError(f"{path}: ::so::volts is not a number")
    if volts <= 0:
        raise CheckError(f"{path}: ::so::volts is {volts}")
    return sources, volts


# LAYOUT AND REPORT

def read_frame(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                die = tuple(values)
            if units and die or words[:1] in (["COMPONENTS"], ["END"]):
                break
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die


def edge(box, die):
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def read_power(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            power = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power_mw ({error})")
    if not power > 0:
        raise CheckError(f"{path}: power_mw is {power}")
    return power


def half_unit(text):
    # Half a unit in the last printed digit, the rounding that the file itself adds.
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(text)
    if value == 0:
        return 0.0
    return float(Decimal(1).scaleb(value.as_tuple().exponent)) / 2


# TAPS

def tap_currents(path, sources, units):
    taps = [{"layer": layer, "box": box, "nodes": set(), "amperes": 0.0, "rounding": 0.0, "segments": 0}
            for layer, box in sources]

    def tap_of(layer, x, y):
        for tap in taps:
            box = tap["box"]
            if layer == tap["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return tap
        return None

    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                start = (fields[0], round(float(fields[1]) * units), round(float(fields[2]) * units))
                end = (fields[3], round(float(fields[4]) * units), round(float(fields[5]) * units))
                amperes = float(fields[6])
                rounding = half_unit(fields[6])
                if not amperes >= 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows += 1
            first = tap_of(*start)
            second = tap_of(*end)
            for node, tap in ((start, first), (end, second)):
                if tap is not None:
                    tap["nodes"].add(node)
            if first is second:
                continue
            # Every node of the source layer inside a box is tied to the supply, so the tap's current
            # is what crosses from those nodes to the rest of the grid.
            for tap in (first, second):
                if tap is not None:
                    tap["amperes"] += amperes
                    tap["rounding"] += rounding
                    tap["segments"] += 1
    if rows == 0:
        raise CheckError(f"{path}: no segments")
    for tap in taps:
        if not tap["nodes"]:
            raise CheckError(f"{path}: no {tap['layer']} node inside the source box {tap['box']}")
    return taps


def main():
    parser = argparse.ArgumentParser(description="Current at each supply tap, and the check that they add up.")
    parser.add_argument("run", help="sign-off output folder with report.json and ir/")
    parser.add_argument("table", help="CSV file to write")
    parser.add_argument("--layout", help="DEF for units and die, instead of the run's layout/final.def")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.run)
        units, die = read_frame(arguments.layout or os.path.join(arguments.run, "layout", "final.def"))
        folder = os.path.join(arguments.run, "ir")
        if not os.path.isdir(folder):
            raise CheckError(f"{arguments.run}: no ir folder")
        rails = sorted(name[:-len(".current.csv")] for name in os.listdir(folder) if name.endswith(".current.csv"))
        if not rails:
            raise CheckError(f"{folder}: no NET.current.csv")

        table = []
        verdicts = []
        for rail in rails:
            setup = os.path.join(folder, f"{rail}.tcl")
            if not os.path.exists(setup):
                raise CheckError(f"{setup}: missing, so the sources of {rail} are unknown")
            sources, volts = read_setup(setup)
            taps = tap_currents(os.path.join(folder, f"{rail}.current.csv"), sources, units)
            for tap in taps:
                tap["edge"] = edge(tap["box"], die)
            taps.sort(key=lambda tap: (EDGE_ORDER[tap["edge"]], tap["box"][0], tap["box"][1]))
            counters = {}
            total = sum(tap["amperes"] for tap in taps)
            for tap in taps:
                counters[tap["edge"]] = counters.get(tap["edge"], 0) + 1
                name = f"{tap['edge'][0].upper()}{counters[tap['edge']]}"
                table.append({
                    "rail": rail, "tap": name, "edge": tap["edge"],
                    "x_from_um": f"{tap['box'][0] / units:.3f}", "x_to_um": f"{tap['box'][2] / units:.3f}",
                    "current_ma": f"{tap['amperes'] * 1e3:.3f}",
                    "share_pct": f"{tap['amperes'] / total * 100:.1f}" if total > 0 else "0.0",
                })
            expected = power / volts
            tolerance = sum(tap["rounding"] for tap in taps) * 1e3
            difference = total * 1e3 - expected
            verdicts.append((rail, total * 1e3, expected, difference, tolerance, volts))
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    columns = ["rail", "tap", "edge", "x_from_um", "x_to_um", "current_ma", "share_pct"]
    print(f"{'rail':6} {'tap':4} {'edge':6} {'x range (um)':>22} {'current_mA':>11} {'share_%':>8}")
    for row in table:
        span = f"{row['x_from_um']} - {row['x_to_um']}"
        print(f"{row['rail']:6} {row['tap']:4} {row['edge']:6} {span:>22} {row['current_ma']:>11} {row['share_pct']:>8}")
    directory = os.path.dirname(arguments.table)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)

    print()
    failed = False
    for rail, total, expected, difference, tolerance, volts in verdicts:
        good = abs(difference) <= tolerance
        failed |= not good
        print(f"{rail}: taps {total:.3f} mA, power {power:.3f} mW / {volts} V = {expected:.3f} mA, "
              f"difference {difference:+.4f} mA, tolerance {tolerance:.4f} mA (rounding of the file): "
              f"{'PASS' if good else 'FAIL'}")
    print("FAIL: tap currents do not add up to the rail current" if failed
          else "PASS: tap currents add up to the rail current")
    return 1 if failed else 0


if __name__ == "__main__":
    # An unexpected fault must not read as the check's FAIL, which is exit status 1.
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
