"""TopMetal2 and the withdrawn SRAM in the GDS files of the build."""
import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("final", help="GDS that must carry no TopMetal2")
parser.add_argument("others", nargs="*", help="further GDS files searched for the withdrawn SRAM")
parser.add_argument("--withdrawn", action="append", required=True)
arguments = parser.parse_args()

klayout_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_properties = os.path.join(klayout_tech, "sg13g2.lyp")
rule_values = os.path.join(klayout_tech, "drc", "rule_decks", "sg13g2_tech_default.json")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# TopMetal2 and inductor layers from the kit's layer properties
layers = {}
for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    if "." in name and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        layers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
if "TopMetal2" not in layers:
    sys.exit(f"FAIL no TopMetal2 layer in {layer_properties}")
topmetal2_numbers = {layer for layer, _ in layers["TopMetal2"]}
print(f"TopMetal2 in the kit's layer table: {', '.join(f'{l}/{d}' for l, d in sorted(layers['TopMetal2']))}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
        return None
    layout = db.Layout()
    layout.read(path)
    return layout


# TopMetal2 in the final GDS, on any of its datatypes
final = read(arguments.final)
if final is not None:
    tops = final.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.final} has {len(tops)} top cells")
    else:
        top = tops[0]
        print(f"{arguments.final}: top cell {top.name}, {final.cells()} cells, {len(final.layer_indexes())} layers")
        shapes = 0
        for index in final.layer_indexes():
            info = final.get_info(index)
            if info.layer in topmetal2_numbers:
                count = 0
                shape = top.begin_shapes_rec(index)
                while not shape.at_end():
                    count += 1
                    shape.next()
                if count:
                    print(f"  {info.layer}/{info.datatype}: {count} shapes")
                shapes += count
        if shapes:
            fail(f"{shapes} shapes on TopMetal2 in {arguments.final}")
        else:
            print(f"ok   no shape on TopMetal2 (layer {', '.join(map(str, sorted(topmetal2_numbers)))}) in {arguments.final}")

        # TM2.bR spaces wide TopMetal2 lines and reads TopMetal2 drawing less the inductor layer. We
        # count what it would see rather than run it: with no such polygon it has nothing to judge.
        with open(rule_values) as channel:
            rules = json.load(channel)
        values = {}
        stack = [rules]
        while stack:
            item = stack.pop()
            if isinstance(item, dict):
                for key, value in item.items():
                    if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                        values[key] = float(value)
                    else:
                        stack.append(value)
        if len(values) != 3:
            fail(f"TM2.bR values not found in {rule_values}")
        drawing = db.Region()
        for layer, datatype in layers["TopMetal2"]:
            if datatype == 0:
                drawing.insert(top.begin_shapes_rec(final.layer(layer, datatype)))
        inductor = db.Region()
        for layer, datatype in layers.get("IND", set()):
            if datatype == 0:
                inductor.insert(top.begin_shapes_rec(final.layer(layer, datatype)))
        lines = (drawing - inductor).count()
        print(f"TM2.bR (space {values.get('TM2_bR')} um beside lines over {values.get('TM2_bR_w')} um wide, "
              f"run over {values.get('TM2_bR_cr')} um): {lines} TopMetal2 polygons to check")
        if lines:
            fail(f"TM2.bR is not vacuous: {lines} TopMetal2 polygons")
        else:
            print("ok   TM2.bR has nothing to check")

# Withdrawn SRAM among the cell names of every GDS
for path in [arguments.final] + arguments.others:
    layout = final if path == arguments.final else read(path)
    if layout is None:
        continue
    named = [cell.name for cell in layout.each_cell() if any(name in cell.name for name in arguments.withdrawn)]
    if named:
        fail(f"{path} holds the withdrawn SRAM: {named[:5]}")
    else:
        print(f"ok   {path}: no cell named {', '.join(arguments.withdrawn)} among {layout.cells()} cells")

if failures:
    print(f"check_gds: {len(failures)} failed")
    sys.exit(1)
print("check_gds: passed")
