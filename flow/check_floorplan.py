#!/usr/bin/env python3
"""Holds a placed DEF of dhe and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SRAMS = {
    "u_token_ram": ("fakeram7_256x256", 4),
    "u_hist_ram": ("fakeregfile_128x64", 2),
    "u_work_ram": ("fakeram_256x64", 2),
    "u_code_ram": ("fakeregfile_128x64", 2),
}
SIDES = {"s_axis_": "west", "m_axis_": "east"}
SLVT_SHARE = 0.32
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
UTILIZATION_BAND = 3.0
CHAINS = 24
CHAIN_BALANCE = 0.02
EPSILON = 0.002


def read_config(path):
    values = {}
    for line in open(path):
        line = line.split("#")[0]
        match = re.match(r"\s*(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                pins += [tuple(map(float, rect)) for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))]
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "directions": {}, "blockages": [], "rows": [], "nets": {}, "special": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, (y + 270) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, status, float(x) / scale, float(y) / scale, orientation)
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["directions"][name.group(1)] = direction.group(1) if direction else None
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        box = None
        if layer and place:
            x, y = float(place.group(2)), float(place.group(3))
            box = [(x + float(layer.group(2))) / scale, (y + float(layer.group(3))) / scale,
                   (x + float(layer.group(4))) / scale, (y + float(layer.group(5))) / scale]
        design["pins"][name.group(1)] = (layer.group(1) if layer else None, box)

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        kind = re.search(r"- (LAYER (\S+)|PLACEMENT)", entry)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if kind and rect:
            design["blockages"].append((kind.group(2) or "PLACEMENT", [float(value) / scale for value in rect.groups()]))

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", match.group(1) if match else ""):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        xs, ys = [], []
        for x, y in coordinates:
            xs.append(xs[-1] if x == "*" else float(x) / scale)
            ys.append(ys[-1] if y == "*" else float(y) / scale)
        # Special wires end at their points; only their width spreads across the path.
        half = float(width) / scale / 2
        if len(xs) > 1:
            across_x = half if max(xs) == min(xs) else 0
            across_y = half if max(ys) == min(ys) else 0
            design["special"].append((layer, [min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/dhe.limits.toml")
    parser.add_argument("--stitched", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in config["MACROS"].split()]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    judge("outline", abs(die_width / die_height / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {die_width:.3f} x {die_height:.3f} um, width over height {die_width / die_height:.4f} "
          f"(target {ASPECT:g} within {100 * ASPECT_TOLERANCE:g}%)")
    limits = open(arguments.limits).read()
    goal = re.search(r'\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*min\s*=\s*([\d.]+)\s*max\s*=\s*([\d.]+)', limits)
    area = die_width * die_height
    judge("die area", goal is not None and float(goal.group(1)) <= area <= float(goal.group(2)),
          f"{area:.1f} um2" + (f" (goal {goal.group(1)} to {goal.group(2)})" if goal else ", no die_area_um2 goal in the limits"))
    # The core is the span of the rows, which the margin sets inside the die.
    margin = float(config["CORE_MARGIN"])
    rows = design["rows"]
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
    width, height = core[2] - core[0], core[3] - core[1]
    inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    judge("core", min(inset) >= margin - EPSILON and max(inset) < margin + 0.3,
          f"core {width:.3f} x {height:.3f} um, {min(inset):.3f} to {max(inset):.3f} um inside the die")

    # Keep-out
    size = float(config["KEEPOUT_SIZE"])
    centre = (die[0] + die_width / 3, die[1] + die_height / 2)
    keepout = [centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2]
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    found = [box for box in placement if abs(box[2] - box[0] - size) < EPSILON and abs(box[3] - box[1] - size) < EPSILON
             and abs((box[0] + box[2]) / 2 - centre[0]) < 0.1 and abs((box[1] + box[3]) / 2 - centre[1]) < 0.3]
    judge("keep-out placement blockage", len(found) == 1,
          f"{size:g} um square centred at ({centre[0]:.2f}, {centre[1]:.2f})" if found else "none at the expected place")
    if found:
        keepout = found[0]
    layers = {kind for kind, box in design["blockages"] if kind != "PLACEMENT" and box[0] <= keepout[0] + EPSILON
              and box[1] <= keepout[1] + EPSILON and box[2] >= keepout[2] - EPSILON and box[3] >= keepout[3] - EPSILON}
    missing = [layer for layer in SIGNAL_LAYERS[:7] if layer not in layers]
    judge("keep-out routing blockages", not missing, "M1 to M7 blocked" if not missing else f"{' '.join(missing)} open")

    intruders = []
    for name, (master, status, x, y, orientation) in design["components"].items():
        size_x, size_y = masters[master]["width"], masters[master]["height"]
        if orientation in ("W", "E", "FW", "FE"):
            size_x, size_y = size_y, size_x
        if status != "UNPLACED" and overlap([x, y, x + size_x, y + size_y], keepout):
            intruders.append(name)
    rows = [row for row in design["rows"] if overlap(row, keepout)]
    wires = [layer for layer, box in design["special"] if layer in SIGNAL_LAYERS[:7] and overlap(box, keepout)]
    judge("keep-out empty", not intruders and not rows and not wires,
          f"{len(intruders)} cells, {len(rows)} rows, {len(wires)} supply shapes below M8 inside"
          + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # SRAMs
    macros = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["block"]}
    expected = {f"{prefix}{index}.u_macro": master for prefix, (master, count) in SRAMS.items() for index in range(count)}
    judge("SRAM count", set(macros) == set(expected),
          f"{len(macros)} placed" + ("" if set(macros) == set(expected) else f", expected {sorted(expected)}"))
    boxes = {}
    for name, (master, status, x, y, orientation) in sorted(macros.items()):
        problems = []
        lef = masters[master]
        box = [x, y, x + lef["width"], y + lef["height"]]
        boxes[name] = box
        if expected.get(name, master) != master:
            problems.append(f"master {master}")
        if orientation not in ORIENTATIONS:
            problems.append(f"orientation {orientation}")
        if status not in ("FIXED", "FIRM"):
            problems.append(f"status {status}")
        if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON:
            problems.append("outside the core")
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if min(gaps) > 0.1:
            problems.append(f"{min(gaps):.3f} um off the core edge")
        pin_x = min(rect[0] for rect in lef["pins"])
        west = pin_x < lef["width"] / 2
        if orientation in ("FN", "S"):
            west = not west
        edge = box[0] if west else box[2]
        front = [edge - 5, box[1], edge, box[3]] if west else [edge, box[1], edge + 5, box[3]]
        if abs(edge - core[0]) < 0.1 or abs(edge - core[2]) < 0.1:
            problems.append("pins face the die edge")
        if overlap(front, keepout):
            problems.append("pins face the keep-out")
        if overlap(box, keepout):
            problems.append("over the keep-out")
        judge(f"SRAM {name}", not problems,
              f"{ORIENTATIONS.get(orientation, orientation)} at ({x:.3f}, {y:.3f}), pins {'west' if west else 'east'}"
              + (f"; {', '.join(problems)}" if problems else ""))
    crowded = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    judge("SRAM overlap", not crowded, f"{len(crowded)} overlapping pairs")

    # Pins
    wrong = []
    top = config["MAX_ROUTING_LAYER"]
    for name, (layer, box) in design["pins"].items():
        side = next((side for prefix, side in SIDES.items() if name.startswith(prefix)), "south")
        place = None if box is None else ("west" if box[0] <= die[0] + EPSILON else "east" if box[2] >= die[2] - EPSILON
                                          else "south" if box[1] <= die[1] + EPSILON else "north" if box[3] >= die[3] - EPSILON
                                          else "inside")
        if place != side or layer not in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(top) + 1]:
            wrong.append(f"{name} {place} on {layer}")
    judge("pin sides", not wrong, f"{len(design['pins'])} pins" + (f"; wrong: {', '.join(wrong[:5])}" if wrong else ""))

    # Routing layers
    limit = re.search(r'^top_layer\s*=\s*"(\S+)"', limits, re.M)
    judge("routing layers", limit is not None and limit.group(1) == top,
          f"signals up to {top}, the specification's top layer {limit.group(1) if limit else 'not found'}")

    # Utilization over the core less the keep-out; fillers and decaps of a routed design don't count
    cell_area = sum(masters[master]["width"] * masters[master]["height"]
                    for master, status, x, y, orientation in design["components"].values()
                    if not master.startswith(("FILLER", "DECAP")))
    utilization = 100 * cell_area / (width * height - size * size)
    target = float(config["CORE_UTILIZATION"])
    judge("utilization", abs(utilization - target) <= UTILIZATION_BAND,
          f"{utilization:.1f}% of the core less the keep-out (target {target:g}% within {UTILIZATION_BAND:g} points)")

    # Threshold voltages
    cells = [master for master, status, x, y, orientation in design["components"].values()
             if not masters[master]["block"] and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(master.endswith("_SL") for master in cells)
    judge("SLVT share", slvt <= SLVT_SHARE * len(cells), f"{slvt} of {len(cells)} cells ({100 * slvt / max(len(cells), 1):.1f}%)")

    # Scan
    flops = {name: master for name, (master, *rest) in design["components"].items() if re.match(r"(SDF|DFF)", master)}
    plain = [name for name, master in flops.items() if master.startswith("DFFHQ")]
    judge("scan flops", not plain, f"{sum(master.startswith('SDF') for master in flops.values())} scan flops, "
          f"{len(plain)} plain rising-edge flops" + (f" ({', '.join(plain[:3])})" if plain else ""))
    # A scan input is traced back through buffers, inverters and lockup latches to the flop or port that
    # feeds it, and a clock pin through buffers, inverters and clock gates to its clock port.
    net_of = {}
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if (instance == "PIN" and design["directions"].get(pin) == "INPUT") or pin in ("QN", "Q", "Y", "GCLK"):
                driver[net] = (instance, pin)

    def source(net):
        latches = []
        for _ in range(64):
            instance, pin = driver.get(net, (None, None))
            master = design["components"].get(instance, ("",))[0]
            if instance == "PIN":
                return f"port {pin}", latches
            if master.startswith("DLL"):
                latches.append(instance)
            if re.match(r"(BUF|INV|CKINV|HB|DLL)", master):
                net = net_of.get((instance, "D" if master.startswith("DLL") else "A"))
                continue
            return instance, latches
        return None, latches

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            owner, pin = driver.get(net, (None, None))
            if owner == "PIN":
                return pin
            master = design["components"].get(owner, ("",))[0]
            if not re.match(r"(BUF|INV|CKINV|HB|ICG)", master):
                return None
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    scan_inputs = {instance: source(net) for (instance, pin), net in net_of.items() if pin == "SI"}
    looped = sum(feeder == instance for instance, (feeder, latches) in scan_inputs.items())
    if looped == len(scan_inputs) and not arguments.stitched:
        print(f"NOTE  chains: not stitched yet, each of {looped} scan inputs takes its own flop's output")
    else:
        successor = {feeder: instance for instance, (feeder, latches) in scan_inputs.items()}
        outputs = {source(net)[0]: pin for (instance, pin), net in net_of.items()
                   if instance == "PIN" and design["directions"].get(pin) == "OUTPUT" and pin.startswith("scan_out")}
        chains = []
        for head in sorted(value for value in successor if value and value.startswith("port scan_in")):
            chain, instance = [], successor[head]
            while instance is not None and len(chain) <= len(scan_inputs):
                chain.append(instance)
                instance = successor.get(instance)
            chains.append((head[5:], chain))
        lengths = [len(chain) for port, chain in chains]
        balanced = bool(lengths) and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths)
        judge("chains", len(lengths) == CHAINS and balanced and sum(lengths) == len(scan_inputs),
              f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(scan_inputs)} scan flops")

        # Lockup latches: one wherever a chain passes to another clock, clocked by the launching clock
        changes, wrong = 0, []
        for port, chain in chains:
            for previous, instance in zip(chain, chain[1:]):
                launch, capture = clock_of(previous), clock_of(instance)
                latches = scan_inputs[instance][1]
                if launch is None or capture is None:
                    wrong.append(f"{instance} has no clock port")
                elif launch != capture:
                    changes += 1
                    if len(latches) != 1 or clock_of(latches[0]) != launch:
                        wrong.append(f"{previous} ({launch}) to {instance} ({capture})")
                elif latches:
                    wrong.append(f"{latches[0]} between two {launch} flops")
        judge("lockup latches", not wrong, f"{changes} clock changes" + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

        # Chain ends: each at its own scan_out, none on a synchronizer's first stage
        wrong = []
        for port, chain in chains:
            end = chain[-1] if chain else None
            expected = port.replace("scan_in", "scan_out")
            if outputs.get(end) != expected:
                wrong.append(f"{port} ends at {outputs.get(end, 'no scan_out')}")
            if end and "sync_stage1" in end:
                wrong.append(f"{port} ends on {end}")
        judge("chain ends", bool(chains) and not wrong, f"{len(chains)} chains" + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
