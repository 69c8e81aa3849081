#!/usr/bin/env python3
"""Memory pins in a merged GDS"""

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


class InputError(Exception):
    pass


def read_layer_map(tech_file):
    with open(tech_file) as handle:
        text = handle.read()
    layer_maps = [entries for entries in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if entries]
    if len(layer_maps) != 1:
        raise InputError(f"{tech_file}: expected one layer map with entries, found {len(layer_maps)}")
    layers = {}
    for entry in re.findall(r"'([^']*)'", layer_maps[0]):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise InputError(f"{tech_file}: unparsed layer map entry '{entry}'")
        layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return layers


def read_macro_pins(lef_file):
    """Return {macro: [(layer, (x1, y1, x2, y2)), ...]} from the PORT shapes of every pin."""
    macros = {}
    macro = pin = layer = None
    in_port = False
    with open(lef_file) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{lef_file}:{number}"
            if macro is None:
                if re.fullmatch(r"MACRO \S+", line):
                    macro = words[1]
                    macros[macro] = []
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
                continue
            if pin is None:
                if words[0] == "PIN":
                    pin = words[1]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                continue
            if words[0] == "PORT":
                in_port = True
                layer = None
                continue
            if not in_port:
                continue
            if words == ["END"]:
                in_port = False
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                x1, y1, x2, y2 = (float(value) for value in words[1:])
                macros[macro].append((layer, (x1, y1, x2, y2)))
            else:
                raise InputError(f"{where}: unparsed port statement in {macro}/{pin}: {line}")
    if macro is not None:
        raise InputError(f"{lef_file}: MACRO {macro} has no END")
    if not macros:
        raise InputError(f"{lef_file}: no MACRO")
    for name, shapes in macros.items():
        if not shapes:
            raise InputError(f"{lef_file}: MACRO {name} has no pin shapes")
    return macros


def main():
    parser = argparse.ArgumentParser(description="Draw each memory's LEF pin shapes into its empty cell")
    parser.add_argument("--gds", required=True, help="merged GDS with the memories as empty cells")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", required=True, nargs="+", help="memory LEF files")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
        print(f"macro pins: read {args.gds}, {layout.cells()} cells")
        drawn = 0
        for lef_file in args.lef:
            for name, shapes in read_macro_pins(lef_file).items():
                cell = layout.cell(name)
                if cell is None:
                    raise InputError(f"{args.gds} has no cell {name}")
                if not cell.is_empty() or cell.child_cells() > 0:
                    raise InputError(f"cell {name} in {args.gds} is not empty")
                counts = {}
                for layer, (x1, y1, x2, y2) in shapes:
                    if layer not in layers:
                        raise InputError(f"{lef_file}: layer {layer} of {name} is not in the layer map")
                    index = layout.layer(*layers[layer])
                    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
                    counts[layer] = counts.get(layer, 0) + 1
                drawn += len(shapes)
                listed = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
                print(f"macro pins: {name}, {listed}")
        layout.write(args.out)
        print(f"macro pins: wrote {args.out}, {drawn} shapes")
    except (InputError, OSError, RuntimeError, ValueError) as error:
        print(f"macro pins: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
