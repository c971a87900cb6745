#!/usr/bin/env python3
"""Clock insertion delays and clock pin capacitance of a release's Liberty views against an
earlier release's (make drop-in).

    check_drop_in.py BASE_DIR NEW_DIR
"""
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "hclk")
DELAYS = [f"{path} {edge}" for path in ("min_clock_tree_path", "max_clock_tree_path")
          for edge in ("cell_rise", "cell_fall")]
FIGURES = DELAYS + ["capacitance"]
DELAY_LIMIT = 0.1
CAPACITANCE_LIMIT = 0.10
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
CAPACITANCE_UNITS = {"pf": 1.0, "ff": 0.001}
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')


class Unreadable(Exception):
    pass


def parse(text):
    """Groups as (name, argument, attribute text, subgroups), and the text outside every group."""
    groups, outside, position = [], [], 0
    while match := GROUP.search(text, position):
        outside.append(text[position:match.start()])
        depth, index = 1, match.end()
        while depth:
            if index == len(text):
                raise Unreadable(f"group {match.group(1)} has no closing brace")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        subgroups, attributes = parse(text[match.end():index - 1])
        groups.append((match.group(1), match.group(2).strip(' "'), attributes, subgroups))
        position = index
    outside.append(text[position:])
    return groups, "".join(outside)


def only(items, what):
    if len(items) != 1:
        raise Unreadable(f"{len(items)} {what}")
    return items[0]


def attribute(text, name):
    return only(re.findall(rf'^\s*{name}\s*:\s*"?([^";\n]*)"?\s*;', text, re.M), f"{name} attributes")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what} {text!r} is no number") from None


def figures(path):
    """Every clock figure of one view, in ns and pF, or the reason it cannot be read."""
    try:
        groups, _ = parse(path.read_text())
        library = only([group for group in groups if group[0] == "library"], "library groups")
        time_unit = TIME_UNITS.get(attribute(library[2], "time_unit"))
        units = re.findall(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', library[2])
        capacitance_unit = CAPACITANCE_UNITS.get(only(units, "capacitive_load_unit attributes").lower())
        if time_unit is None or capacitance_unit is None:
            raise Unreadable("unknown time or capacitance unit")
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        reason = error.strerror if isinstance(error, OSError) else error
        return {(clock, figure): f"{path}: {reason}" for clock in CLOCKS for figure in FIGURES}

    pins = [group for cell in library[3] if cell[0] == "cell" for group in cell[3] if group[0] == "pin"]
    found = {}
    for clock in CLOCKS:
        for figure in FIGURES:
            try:
                pin = only([group for group in pins if group[1] == clock], f"pin({clock}) groups")
                if figure == "capacitance":
                    found[clock, figure] = number(attribute(pin[2], "capacitance"), figure) * capacitance_unit
                    continue
                path_type, edge = figure.split()
                timing = only([group for group in pin[3] if group[0] == "timing"
                               and re.search(rf'timing_type\s*:\s*{path_type}\s*;', group[2])],
                              f"timing groups of type {path_type}")
                table = only([group for group in timing[3] if group[0] == edge], f"{edge} groups")
                values = only(re.findall(r'values\s*\(\s*"([^"]*)"\s*\)', table[2]), f"values in {edge}")
                found[clock, figure] = number(values, figure) * time_unit
            except Unreadable as error:
                found[clock, figure] = f"{path} pin {clock}: {error}"
    return found


def main(base_dir, new_dir):
    failures = 0
    for corner in CORNERS:
        name = f"jaufen_ldpc.{corner}.lib"
        base, new = figures(Path(base_dir, name)), figures(Path(new_dir, name))
        for (clock, figure), base_value in base.items():
            new_value = new[clock, figure]
            label = f"{corner} {clock} {figure}:"
            if isinstance(base_value, str) or isinstance(new_value, str):
                reasons = [value for value in (base_value, new_value) if isinstance(value, str)]
                print(f"{label:<44} {'; '.join(reasons)}, FAIL")
                failures += 1
                continue
            difference = new_value - base_value
            if figure == "capacitance":
                share = difference / base_value if base_value else (0.0 if not difference else math.inf)
                passed = abs(share) <= CAPACITANCE_LIMIT + 1e-9
                values = f"base {base_value:.4f} pF  new {new_value:.4f} pF  difference {100 * share:+.1f}%"
            else:
                passed = abs(difference) <= DELAY_LIMIT + 1e-9
                values = f"base {base_value:.5f} ns  new {new_value:.5f} ns  difference {difference:+.5f} ns"
            print(f"{label:<44} {values}  {'PASS' if passed else 'FAIL'}")
            failures += not passed
    print(f"drop-in: FAIL ({failures} items)" if failures else "drop-in: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
