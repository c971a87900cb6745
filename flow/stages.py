"""Stage table of the flow, from the reports and logs in build/flow."""
import glob
import os
import re

build = "build/flow"
reports = os.path.join(build, "reports")
logs = os.path.join(build, "logs")

# stage: timing report, design report, clock report, logs that hold its run time
stages = [
    ("place", "place", None, None, ["3_place"]),
    ("cts", "cts", "cts", "cts", ["4_cts"]),
    ("grt", "grt", "grt", "grt", ["5_clock", "5_grt"]),
    ("route", "6_eco1_routed", "route", None, ["6_route"]),
    ("eco1", "6_eco_routed", "6_eco1", None, ["6_eco1"]),
    ("eco", "6_eco", "6_eco", None, ["6_eco"]),
    ("final", "route", "final", "route", ["final"]),
]


def read_pairs(path):
    if not os.path.exists(path):
        return {}
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                pairs[fields[0]] = fields[1]
    return pairs


def read_text(path):
    if not os.path.exists(path):
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def overflow(log):
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log, re.M)
    return totals[-1] if totals else "-"


def router_markers(log):
    counts = re.findall(r"Number of violations = (\d+)", log)
    return counts[-1] if counts else "-"


def skew(path):
    match = re.search(r"^clk\s+slow\s+registers\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)", read_text(path), re.M)
    return match.group(1) if match else "-"


def violations(path):
    text = read_text(path)
    return str(text.count("VIOLATED")) if text else "-"


def rerouted(stage):
    pairs = read_pairs(os.path.join(reports, f"6_{stage}_rerouted.txt"))
    return pairs.get("rerouted_nets", "-")


def driven(stage):
    match = re.search(r"on (\d+) nets, at the start", read_text(os.path.join(reports, f"6_{stage}_drive.txt")))
    return match.group(1) if match else "-"


def run_time(names):
    seconds = 0
    for name in names:
        text = read_text(os.path.join(logs, name + ".seconds")).strip()
        if not text:
            return "-"
        seconds += int(text)
    return f"{seconds // 60}:{seconds % 60:02d}"


columns = ["stage", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "clk_skew_ns", "electrical", "overflow",
           "router_drc", "driven", "rerouted", "hold_buffers", "cells", "cell_area_um2", "run_time"]
print(" ".join(f"{name:>13}" for name in columns))
for stage, timing, design, clocks, log_names in stages:
    figures = read_pairs(os.path.join(reports, f"{timing}_timing.txt"))
    sizes = read_pairs(os.path.join(reports, f"{design}_design.txt")) if design else {}
    log = "".join(read_text(os.path.join(logs, name + ".log")) for name in log_names)
    # An ECO round's route runs in attempts of its own, the last of which holds the final count
    attempts = sorted(glob.glob(os.path.join(logs, f"{log_names[0]}_route*.log")))
    if attempts:
        log += read_text(attempts[-1])
    row = [
        stage,
        figures.get("setup_wns_ns", "-"),
        figures.get("setup_tns_ns", "-"),
        figures.get("hold_wns_ns", "-"),
        skew(os.path.join(reports, f"{clocks}_clocks.txt")) if clocks else "-",
        violations(os.path.join(reports, f"{timing}_electrical.txt")),
        overflow(log) if stage in ("grt", "eco1", "eco") else "-",
        router_markers(log) if stage in ("route", "eco1", "eco") else "-",
        driven(stage) if stage in ("eco1", "eco") else "-",
        rerouted(stage) if stage in ("eco1", "eco") else "-",
        sizes.get("hold_buffers", "-"),
        sizes.get("cells", "-"),
        sizes.get("cell_area_um2", "-"),
        run_time(log_names),
    ]
    print(" ".join(f"{value:>13}" for value in row))
