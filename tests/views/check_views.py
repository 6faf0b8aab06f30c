#!/usr/bin/env python3
"""Holds dhe's abstract and netlists for the hand-off to the routed DEF that they were written from."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_floorplan import read_config, read_def, read_lefs  # noqa: E402

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
OPEN_ABOVE = ("M8", "M9")
WITHOUT_FUNCTION = ("TAPCELL", "FILLER", "DECAP")
EPSILON = 0.0015


def rectangles(text):
    return [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text)]


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    abstract = {"name": macro.group(1), "pins": {}, "obstructions": {}}
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+)", body)
    abstract["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    abstract["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin.group(2), re.S):
            for layer, block in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", port):
                shapes += [(layer, rect) for rect in rectangles(block)]
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        abstract["pins"][pin.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obstruction:
        for layer, block in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction.group(1)):
            abstract["obstructions"].setdefault(layer, []).extend(rectangles(block))
    return abstract


def read_technology(path):
    """Default wire widths and the metal of each via, in um."""
    text = open(path).read()
    widths = {layer: float(width) for layer, width in
              re.findall(r"^LAYER (M\d)\s.*?^\s+WIDTH ([\d.]+) ;.*?^END \1", text, re.S | re.M)}
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        for layer, block in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            if layer.startswith("M"):
                vias.setdefault(name, []).extend((layer, rect) for rect in rectangles(block))
    return widths, vias


def read_generated_vias(text, scale):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", entry)
        drawn = re.findall(r"\+ RECT (M\d) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", entry)
        if name and drawn:
            vias[name.group(1)] = [(layer, tuple(float(value) / scale for value in rect)) for layer, *rect in drawn]
            continue
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+).*?"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*?\+ ROWCOL (\d+) (\d+))?", entry, re.S)
        if not name or not rule:
            continue
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        rows, columns = int(rows or 1), int(columns or 1)
        width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / scale
        height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / scale
        shapes = []
        for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x = width / 2 + int(enclosure_x) / scale
            half_y = height / 2 + int(enclosure_y) / scale
            shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
        vias[name.group(1)] = shapes
    return vias


def used_shapes(text, scale, widths, vias, design, masters):
    """Yields (layer, box) for every wire, via and cell of the DEF on the blocked layers."""
    for name, (master, status, x, y, orientation) in design["components"].items():
        if status == "UNPLACED":
            continue
        lef = masters[master]
        size_x, size_y = lef["width"], lef["height"]
        if orientation in ("W", "E", "FW", "FE"):
            size_x, size_y = size_y, size_x
        for layer in lef["layers"]:
            yield layer, (x, y, x + size_x, y + size_y)

    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            sys.exit(f"DEF: no {section_name} section")
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d)( \d+)?((?: \+ \w+ \w+)*)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)"
                                 r"(?: RECT \( ([-\d]+) ([-\d]+) ([-\d]+) ([-\d]+) \))?(?: (\w+))?", section.group(1)):
            layer, width, _, points, *patch, via = match.groups()
            half = (float(width) if width else widths.get(layer, 0) * scale) / 2
            xs, ys = [], []
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                xs.append(xs[-1] if px == "*" else float(px))
                ys.append(ys[-1] if py == "*" else float(py))
            if len(xs) > 1:
                across_x = half if max(xs) == min(xs) else 0
                across_y = half if max(ys) == min(ys) else 0
                if section_name == "NETS":
                    across_x = across_y = half
                yield layer, ((min(xs) - across_x) / scale, (min(ys) - across_y) / scale,
                              (max(xs) + across_x) / scale, (max(ys) + across_y) / scale)
            if patch[0] is not None:
                dx0, dy0, dx1, dy1 = map(float, patch)
                yield layer, ((xs[-1] + dx0) / scale, (ys[-1] + dy0) / scale, (xs[-1] + dx1) / scale, (ys[-1] + dy1) / scale)
            if via:
                if via not in vias:
                    sys.exit(f"DEF: via {via} is not defined")
                for via_layer, (x0, y0, x1, y1) in vias[via]:
                    yield via_layer, (xs[-1] / scale + x0, ys[-1] / scale + y0, xs[-1] / scale + x1, ys[-1] / scale + y1)


def inside(box, area):
    return (box[0] >= area[0] - EPSILON and box[1] >= area[1] - EPSILON
            and box[2] <= area[2] + EPSILON and box[3] <= area[3] + EPSILON)


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def uncovered(box, cover):
    """The parts of box that no rectangle of cover reaches."""
    pieces = [box]
    for rect in cover:
        remaining = []
        for piece in pieces:
            if not overlap(piece, rect):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if rect[1] > y0 + EPSILON:
                remaining.append((x0, y0, x1, rect[1]))
            if rect[3] < y1 - EPSILON:
                remaining.append((x0, rect[3], x1, y1))
            middle = (max(y0, rect[1]), min(y1, rect[3]))
            if rect[0] > x0 + EPSILON:
                remaining.append((x0, middle[0], rect[0], middle[1]))
            if rect[2] < x1 - EPSILON:
                remaining.append((rect[2], middle[0], x1, middle[1]))
        pieces = remaining
        if not pieces:
            break
    return pieces


def read_instances(path):
    """Instance name, cell and whether both supply pins are connected, for every cell of a netlist."""
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    for statement in open(path).read().split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\(", statement)
        if not match or match.group(1) in keywords:
            continue
        name = match.group(2).lstrip("\\")
        instances[name] = (match.group(1), ".VDD(" in statement and ".VSS(" in statement)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("views", help="folder with dhe.lef, dhe.v and dhe_pg.v")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    config = read_config(arguments.config)
    technology = os.path.join(arguments.platform, "lef/asap7_tech_1x_201209.lef")
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in config["MACROS"].split()]
    masters = read_lefs(lefs)
    for path in lefs:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            masters[name]["layers"] = sorted(set(re.findall(r"LAYER (M\d) ;", body)) & set(BLOCKED_LAYERS))
    widths, vias = read_technology(technology)
    text = open(arguments.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias.update(read_generated_vias(text, scale))
    design = read_def(arguments.def_file)
    abstract = read_abstract(os.path.join(arguments.views, "dhe.lef"))
    die = design["die"]

    # Outline
    size = abstract["size"]
    judge("outline", size is not None and die[:2] == [0.0, 0.0] and abstract["origin"] == (0.0, 0.0)
          and abs(size[0] - die[2]) < EPSILON and abs(size[1] - die[3]) < EPSILON,
          f"abstract {size[0]:.3f} x {size[1]:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um" if size
          else "no SIZE in the abstract")

    # Pins
    def side(box):
        return ("west" if box[0] <= EPSILON else "east" if box[2] >= die[2] - EPSILON
                else "south" if box[1] <= EPSILON else "north" if box[3] >= die[3] - EPSILON else "inside")

    wrong = []
    for name, (layer, box) in design["pins"].items():
        pin = abstract["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if pin["direction"] != design["directions"][name]:
            wrong.append(f"{name} {pin['direction']} for {design['directions'][name]}")
        shapes = pin["shapes"]
        if [shape_layer for shape_layer, _ in shapes] != [layer] or not all(abs(a - b) < EPSILON for a, b in zip(shapes[0][1], box)):
            found = ", ".join(f"{shape_layer} {side(rect)}" for shape_layer, rect in shapes)
            wrong.append(f"{name} {found or 'no shape'} for {layer} {side(box)}")
    supply = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET \S+ \+ SPECIAL", entry)
        if name:
            supply[name.group(1)] = re.findall(r"\+ LAYER (\S+)", entry)
    for name, layers in supply.items():
        layer, ports = layers[0], len(layers)
        pin = abstract["pins"].get(name)
        if pin is None or pin["use"] not in ("POWER", "GROUND") or {shape_layer for shape_layer, _ in pin["shapes"]} != {layer} \
                or len(pin["shapes"]) != ports:
            wrong.append(f"{name} not {ports} {layer} shapes")
    extra = set(abstract["pins"]) - set(design["pins"]) - set(supply)
    wrong += [f"{name} not in the DEF" for name in sorted(extra)]
    sides = {}
    for name, (layer, box) in design["pins"].items():
        sides.setdefault(f"{side(box)} {layer}", []).append(name)
    judge("pins", not wrong, f"{len(design['pins'])} signal pins ({', '.join(f'{key} {len(names)}' for key, names in sorted(sides.items()))}), "
          f"supply {' '.join(sorted(supply))}" + (f"; wrong: {'; '.join(wrong[:5])}" if wrong else ""))

    # Keep-out
    keepout = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    if len(keepout) != 1:
        judge("keep-out", False, f"{len(keepout)} placement blockages in the DEF, expected the keep-out alone")
    else:
        keepout = keepout[0]
        blocking = sorted(layer for layer, rects in abstract["obstructions"].items()
                          if layer not in OPEN_ABOVE and any(overlap(rect, keepout) for rect in rects))
        judge("keep-out", not blocking,
              f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) open below M8" if not blocking
              else f"blocked on {' '.join(blocking)}")

    # Obstructions over everything that the layout draws on M1 to M7
    covers = {layer: abstract["obstructions"].get(layer, []) + [rect for pin in abstract["pins"].values()
                                                                 for pin_layer, rect in pin["shapes"] if pin_layer == layer]
              for layer in BLOCKED_LAYERS}
    counted = {layer: 0 for layer in BLOCKED_LAYERS}
    open_shapes = {}
    for layer, box in used_shapes(text, scale, widths, vias, design, masters):
        if layer not in counted:
            continue
        counted[layer] += 1
        if any(inside(box, rect) for rect in covers[layer]):
            continue
        if uncovered(box, covers[layer]):
            open_shapes.setdefault(layer, []).append(box)
    missing = [layer for layer in BLOCKED_LAYERS if not counted[layer]]
    judge("obstructions", not open_shapes and not missing,
          f"{sum(counted.values())} shapes on M1 to M7, "
          + ("all under an obstruction or a pin" if not open_shapes else
             "open: " + "; ".join(f"{layer} {len(boxes)}, first at ({boxes[0][0]:.3f}, {boxes[0][1]:.3f})"
                                  for layer, boxes in sorted(open_shapes.items())))
          + (f"; nothing read on {' '.join(missing)}" if missing else ""))

    # Netlists
    cells = {name.replace("\\", ""): entry[0] for name, entry in design["components"].items()}
    powered = read_instances(os.path.join(arguments.views, "dhe_pg.v"))
    lacking = sorted(set(cells) - set(powered))
    unpowered = sorted(name for name, (_, supplied) in powered.items() if not supplied)
    judge("power netlist", not lacking and not unpowered and len(powered) == len(cells),
          f"{len(powered)} of {len(cells)} cells, {len(powered) - len(unpowered)} with VDD and VSS"
          + (f"; missing {', '.join(lacking[:3])}" if lacking else "") + (f"; unpowered {', '.join(unpowered[:3])}" if unpowered else ""))
    functional = {name for name, master in cells.items() if not master.startswith(WITHOUT_FUNCTION)}
    simulated = read_instances(os.path.join(arguments.views, "dhe.v"))
    judge("simulation netlist", set(simulated) == functional,
          f"{len(simulated)} cells, {len(cells) - len(functional)} taps, fillers and decaps left out"
          + (f"; {len(set(simulated) - functional)} extra, {len(functional - set(simulated))} missing" if set(simulated) != functional else ""))

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
