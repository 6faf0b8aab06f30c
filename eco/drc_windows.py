#!/usr/bin/env python3
"""Which of the die's DRC windows the ECO touched, and which of those the sign-off draws covered.

The die is cut into the same grid of windows as sign-off's DRC: ceil(width / 10 um) columns and
ceil(height / 10 um) rows of equal size. A window is touched when it holds any part of a cell that
the ECO added, removed or resized (from the two DEFs' COMPONENTS, cell outlines from the LEFs), or
any wire or via of a net whose routing differs between the two DEFs (old and new wires both). Fill
and tap cells are counted apart, since the ECO refills every row it opens.

A draw is a sign-off DRC output folder: its window*.gds files are the windows that the deck ran on.
Each file holds the shapes near its window whole, so its window is the grid square that holds the
centres of most of its small shapes (under 2 um a side). Anything that can't be read, or a file
whose square is unclear, stops the script with exit status 1.
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

WINDOW_UM = 10
SMALL_UM = 2
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|PHY_|TAPCELL|WELLTAP)", re.IGNORECASE)
PHYSICAL_MASTER = re.compile(r"^(DECAP|FILLER|TAPCELL)", re.IGNORECASE)


class Bad(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise Bad("no MACRO SIZE in the LEFs")
    return sizes


def read_def(path):
    """(units, die, {cell: (master, x, y, orient)}, {net: routing text})."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    comps = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and comps and nets):
        raise Bad(f"{path}: no UNITS, DIEAREA, COMPONENTS or NETS section")
    cells = {}
    for line in comps.group(2).splitlines():
        if not line.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if not match:
            raise Bad(f"{path}: unread component line: {line.strip()[:100]}")
        cells[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    if len(cells) != int(comps.group(1)):
        raise Bad(f"{path}: {len(cells)} components read, {comps.group(1)} declared")
    routes = {}
    for block in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        at = block.find("+ ROUTED")
        routes[name] = " ".join(block[at:].split()) if at >= 0 else ""
    if len(routes) != int(nets.group(1)):
        raise Bad(f"{path}: {len(routes)} nets read, {nets.group(1)} declared")
    return int(units[1]), tuple(int(die[i]) for i in range(1, 5)), cells, routes


def route_boxes(text):
    """Boxes (x0, y0, x1, y1) in DEF units of every wire, via and patch of a net's routing."""
    boxes = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text):
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split(" RECT ")[0]):
            if x == "*" and last is None:
                raise Bad(f"unread routing: {part[:80]}")
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        if not points:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
        if rect:
            x, y = points[0]
            boxes.append((x + int(rect[1]), y + int(rect[2]), x + int(rect[3]), y + int(rect[4])))
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


class Grid:
    def __init__(self, units, die):
        self.units, (self.x0, self.y0, x1, y1) = units, die
        self.columns = math.ceil((x1 - self.x0) / units / WINDOW_UM)
        self.lines = math.ceil((y1 - self.y0) / units / WINDOW_UM)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.lines

    def squares(self, box):
        x0, y0, x1, y1 = box
        first_i = max(0, min(self.columns - 1, int((x0 - self.x0) // self.width)))
        last_i = max(0, min(self.columns - 1, int((x1 - self.x0) // self.width)))
        first_j = max(0, min(self.lines - 1, int((y0 - self.y0) // self.height)))
        last_j = max(0, min(self.lines - 1, int((y1 - self.y0) // self.height)))
        return {(i, j) for i in range(first_i, last_i + 1) for j in range(first_j, last_j + 1)}


def cell_box(cell, sizes, units):
    master, x, y, orient = cell
    if master not in sizes:
        raise Bad(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def drawn_squares(folder, grid):
    import klayout.db as db
    files = sorted(Path(folder).glob("window*.gds"))
    if not files:
        raise Bad(f"{folder}: no window*.gds")
    squares = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        votes = {}
        for layer in layout.layer_indexes():
            for shape in layout.top_cell().each_shape(layer):
                box = shape.dbbox()
                if box.width() < SMALL_UM and box.height() < SMALL_UM:
                    centre = box.center()
                    for square in grid.squares((centre.x * grid.units, centre.y * grid.units) * 2):
                        votes[square] = votes.get(square, 0) + 1
        if not votes:
            raise Bad(f"{path}: no small shape to place the window by")
        square = max(votes, key=votes.get)
        if votes[square] < 0.5 * sum(votes.values()):
            raise Bad(f"{path}: no grid square holds most of the window's small shapes")
        squares.add(square)
    if len(squares) != len(files):
        raise Bad(f"{folder}: {len(files)} windows fall on {len(squares)} squares")
    return squares


def write_svg(path, grid, touched, kinds, draws):
    """Windows drawn by any draw in green, touched and not drawn in orange, the rest grey; a
    window that the ECO added or removed cells in gets a dot."""
    scale = 2.0
    width, height = grid.columns * grid.width / grid.units, grid.lines * grid.height / grid.units
    cell = (grid.width / grid.units * scale, grid.height / grid.units * scale)
    drawn = set().union(*draws) if draws else set()
    rows = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
            f'height="{height * scale + 30:.0f}" font-family="sans-serif" font-size="11">',
            "<!-- Generated by eco/drc_windows.py: the die's DRC windows, north up -->"]
    for i in range(grid.columns):
        for j in range(grid.lines):
            square = (i, j)
            colour = ("#2e9e44" if square in touched else "#a8d8b0") if square in drawn else \
                "#f08c1a" if square in touched else "#d0d0d0"
            x, y = i * cell[0], (grid.lines - 1 - j) * cell[1]
            rows.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{cell[0]:.1f}" height="{cell[1]:.1f}" '
                        f'fill="{colour}" stroke="white" stroke-width="0.5"/>')
            if square in kinds["added"] | kinds["removed"]:
                rows.append(f'<circle cx="{x + cell[0] / 2:.1f}" cy="{y + cell[1] / 2:.1f}" r="2" fill="black"/>')
    legend = ("dark green: touched and drawn; light green: drawn; orange: touched, not drawn; "
              "grey: neither; dot: cells added or removed")
    rows.append(f'<text x="2" y="{height * scale + 18:.0f}">{legend}</text>')
    rows.append("</svg>")
    Path(path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, type=Path, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, type=Path, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' sizes")
    parser.add_argument("--draw", nargs="+", default=[], metavar="NAME=FOLDER", help="sign-off DRC output folders")
    parser.add_argument("--svg", type=Path, help="picture of the grid: touched windows and the draws' windows")
    options = parser.parse_args()
    try:
        sizes = lef_sizes(options.lef)
        units, die, start_cells, start_routes = read_def(options.start)
        eco_units, eco_die, eco_cells, eco_routes = read_def(options.eco)
        if (units, die) != (eco_units, eco_die):
            raise Bad("the two DEFs differ in units or die area")
        grid = Grid(units, die)
        kinds = {"added": set(), "removed": set(), "resized": set(), "rerouted": set(), "fill": set()}
        counts = dict.fromkeys(kinds, 0)
        for name in start_cells.keys() | eco_cells.keys():
            old, new = start_cells.get(name), eco_cells.get(name)
            if old and new and old[0] == new[0]:
                if old[1:] != new[1:]:
                    raise Bad(f"{name} moved")
                continue
            kind = "added" if old is None else "removed" if new is None else "resized"
            physical = any(PHYSICAL_MASTER.match(c[0]) for c in (old, new) if c) or PHYSICAL.match(name)
            kind = "fill" if physical else kind
            counts[kind] += 1
            for cell in (old, new):
                if cell:
                    kinds[kind] |= grid.squares(cell_box(cell, sizes, units))
        for name in start_routes.keys() | eco_routes.keys():
            old, new = start_routes.get(name, ""), eco_routes.get(name, "")
            if old == new:
                continue
            counts["rerouted"] += 1
            for box in route_boxes(old) + route_boxes(new):
                kinds["rerouted"] |= grid.squares(box)
        touched = set().union(*(squares for kind, squares in kinds.items() if kind != "fill"))
        total = grid.columns * grid.lines
        print(f"grid: {grid.columns} x {grid.lines} = {total} windows of "
              f"{grid.width / units:.3f} x {grid.height / units:.3f} um")
        for kind in kinds:
            print(f"{kind}: {counts[kind]} {'nets' if kind == 'rerouted' else 'cells'}, {len(kinds[kind])} windows")
        print(f"touched: {len(touched)} windows (added, removed, resized or rerouted)")
        covered, draws = set(), []
        for entry in options.draw:
            name, _, folder = entry.partition("=")
            if not folder:
                raise Bad(f"--draw {entry}: want NAME=FOLDER")
            squares = drawn_squares(folder, grid)
            covered |= squares
            draws.append(squares)
            print(f"draw {name}: {len(squares)} windows, {len(squares & touched)} of the touched")
        if options.draw:
            print(f"draws together: {len(covered)} windows, {len(covered & touched)} of {len(touched)} touched; "
                  f"{len(touched - covered)} touched windows unchecked")
            for kind, squares in kinds.items():
                print(f"draws together, {kind}: {len(covered & squares)} of {len(squares)} windows")
        if options.svg:
            write_svg(options.svg, grid, touched, kinds, draws)
    except (Bad, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
