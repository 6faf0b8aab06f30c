#!/usr/bin/env python3
"""IR-drop hand-off report and drop map of dhe, from the static IR runs of its loads."""

import argparse
import csv
import hashlib
import heapq
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

NETS = ("VDD", "VSS")
CSV_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
SKIPPED_MASTERS = {"FILLER": "filler", "DECAP": "decap", "TAPCELL": "tap"}
EDGE_PREFIX = "PHY_EDGE_"


class InputError(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Layout

def read_def(path):
    """Die, instance masters, SRAM placements and placement blockages, in um."""
    need_file(path)
    units = None
    die = None
    masters = {}
    placements = {}
    keepout = []
    declared = None
    section = None
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)", line)
                    if len(points) != 2 or units is None:
                        raise InputError(f"{path}: DIEAREA unreadable")
                    die = tuple(float(value) / units for point in points for value in point)
                elif words[0] == "COMPONENTS":
                    section, declared = "COMPONENTS", int(words[1])
                elif words[0] == "BLOCKAGES":
                    section = "BLOCKAGES"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
                continue

            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise InputError(f"{path}: unreadable component: {text.strip()[:80]}")
                masters[fields[1]] = fields[2]
                match = re.search(rf"\+\s*(?:PLACED|FIXED)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*(\w+)", text)
                if match:
                    placements[fields[1]] = (float(match.group(1)) / units, float(match.group(2)) / units,
                                             match.group(3))
            elif section == "BLOCKAGES" and re.match(r"\s*-\s*PLACEMENT\b", text):
                corners = [float(value) / units for value in re.findall(NUMBER, text.split("RECT", 1)[-1])]
                if len(corners) != 4:
                    raise InputError(f"{path}: unreadable placement blockage: {text.strip()[:80]}")
                keepout.append(tuple(corners))

    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    if declared is None or len(masters) != declared:
        raise InputError(f"{path}: {len(masters)} components read, {declared} declared")
    if not keepout:
        raise InputError(f"{path}: no placement blockage, so no keep-out to draw")
    return die, masters, placements, keepout


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = need_file(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sram_outlines(placements, masters, sizes, sram_mw):
    srams = []
    for name, master in sorted(masters.items()):
        if master not in sram_mw:
            continue
        if master not in sizes:
            raise InputError(f"no LEF SIZE for {master}")
        if name not in placements:
            raise InputError(f"{name} ({master}) is not placed")
        x, y, orient = placements[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        srams.append((name, master, (x, y, x + width, y + height)))
    return srams


# Runs

def read_power(path):
    """Window and total and macro power of the activity report, in mW."""
    text = need_file(path).read_text(errors="replace")
    power = {}
    for group in ("Total", "Macro"):
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s", text, re.M)
        if not match:
            raise InputError(f"{path}: no {group} line in the power table")
        power[group] = float(match.group(4)) * 1e3
    window = re.search(rf"between ({NUMBER}) and ({NUMBER}) ps", text)
    power["window"] = (float(window.group(1)), float(window.group(2))) if window else None
    return power


def read_solver_totals(path):
    """Total power that the solver reports for each net, as written (three figures)."""
    text = need_file(path).read_text(errors="replace")
    totals = {}
    for net, value in re.findall(rf"^Net\s*:\s*(\S+)\s*$.*?^Total power\s*:\s*({NUMBER})\s*W", text, re.M | re.S):
        totals[net] = value
    for net in NETS:
        if net not in totals:
            raise InputError(f"{path}: no total power of {net}")
    return totals


def read_verdicts(path):
    text = need_file(path).read_text(errors="replace")
    verdicts = {}
    for verdict, net, bumps, drop in re.findall(
            rf"^(PASS|FAIL)\s+(\S+): (\d+) bumps, worst drop ({NUMBER}) mV", text, re.M):
        verdicts[net] = (verdict, int(bumps), float(drop))
    for net in NETS:
        if net not in verdicts:
            raise InputError(f"{path}: no verdict for {net}")
    return verdicts


def read_sources(path):
    points = []
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            try:
                x, y, size, volts = (float(field) for field in line.split(","))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable feed point: {line.strip()}") from None
            points.append((x, y, size, volts))
    if not points:
        raise InputError(f"{path}: no feed points")
    if len({point[3] for point in points}) != 1:
        raise InputError(f"{path}: feed points at different voltages")
    return points


def classify(name, master):
    if name.startswith(EDGE_PREFIX):
        return "edge"
    for prefix, kind in SKIPPED_MASTERS.items():
        if master.startswith(prefix):
            return kind
    return None


def read_voltages(path, net, volts, masters, srams, bin_size, top):
    """Worst point, worst real cells, SRAM nodes and the worst drop in every bin, in mV."""
    seen = set()
    worst = None
    cells = []
    bins = {}
    sram_nodes = {}
    with open(need_file(path), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise InputError(f"{path}: header {header}, {CSV_HEADER} expected")
        for number, row in enumerate(rows, 2):
            try:
                name, terminal, _, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable row {row}") from None
            if terminal != net:
                raise InputError(f"{path}:{number}: terminal {terminal}, {net} expected")
            if name not in masters:
                raise InputError(f"{path}:{number}: {name} is not in the layout")
            if name in seen:
                raise InputError(f"{path}:{number}: {name} twice")
            seen.add(name)

            drop = abs(voltage - volts) * 1e3
            point = (drop, name, x, y)
            if name in srams:
                sram_nodes[name] = drop
            if worst is None or drop > worst[0]:
                worst = point
            if classify(name, masters[name]) is None:
                if len(cells) < top:
                    heapq.heappush(cells, point)
                elif drop > cells[0][0]:
                    heapq.heapreplace(cells, point)
            key = (int(x // bin_size), int(y // bin_size))
            if drop > bins.get(key, -1.0):
                bins[key] = drop

    if not seen:
        raise InputError(f"{path}: no rows")
    if len(seen) != len(masters):
        raise InputError(f"{path}: {len(seen)} instances, the layout has {len(masters)}")
    return {"worst": worst, "cells": sorted(cells, reverse=True), "bins": bins, "sram": sram_nodes}


def read_load(folder, load, masters, srams, sram_mw, limit, bin_size, top):
    """One solve: NAME reads NAME/ir, and NAME=RUN/DIR reads RUN/DIR with the power of RUN."""
    name, _, where = load.partition("=")
    run_name, _, ir_name = (where or name).partition("/")
    run = folder / run_name
    ir = run / (ir_name or "ir")
    power = read_power(run / "power.txt")
    solver = read_solver_totals(ir / "log.txt")
    verdicts = read_verdicts(ir / "report.txt")

    sram_total = sum(sram_mw[master] for _, master, _ in srams)
    power["logic"] = power["Total"] - power["Macro"]
    power["srams"] = sram_total
    power["solver"] = power["logic"] + sram_total
    for net, written in solver.items():
        exponent = math.floor(math.log10(abs(float(written)))) if float(written) else 0
        if abs(power["solver"] / 1e3 - float(written)) > 0.5 * 10 ** (exponent - 2) + 1e-12:
            raise InputError(f"{ir}/log.txt: the solver's {net} total of {written} W is not the power "
                             f"report less its macros plus the SRAM figures ({power['solver']:.3f} mW)")
    power["solver_written"] = solver["VDD"]

    nets = {}
    for net in NETS:
        sources = read_sources(ir / f"{net}.sources")
        result = read_voltages(ir / f"{net}.voltage.csv", net, sources[0][3], masters,
                               {name for name, _, _ in srams}, bin_size, top)
        result["sources"] = sources
        verdict, bumps, reported = verdicts[net]
        if bumps != len(sources):
            raise InputError(f"{ir}/report.txt: {bumps} {net} bumps, {len(sources)} feed points")
        if abs(result["worst"][0] - reported) > 0.051:
            raise InputError(f"{ir}/report.txt: worst {net} drop {reported} mV, the CSV gives "
                             f"{result['worst'][0]:.2f} mV")
        result["reported"] = verdict
        nets[net] = result

    supply = nets["VDD"]["sources"][0][3]
    if supply <= 0.0:
        raise InputError(f"{ir}/VDD.sources: VDD fed at {supply} V")
    if nets["VSS"]["sources"][0][3] != 0.0:
        raise InputError(f"{ir}/VSS.sources: VSS fed at {nets['VSS']['sources'][0][3]} V")
    for net, result in nets.items():
        result["percent"] = result["worst"][0] / (supply * 1e3) * 100
        result["verdict"] = "PASS" if result["percent"] <= limit else "FAIL"
        if result["verdict"] != result["reported"]:
            raise InputError(f"{ir}/report.txt: {net} {result['reported']}, the CSV gives {result['verdict']}")
    return {"power": power, "nets": nets, "supply": supply, "folder": run, "ir": ir, "sram_mw": sram_mw}


# Picture

FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011", "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "/": "00000 00001 00010 00100 01000 10000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "m": "00000 00000 11010 10101 10101 10101 10101",
}
VIRIDIS = [(68, 1, 84), (72, 40, 120), (62, 73, 137), (49, 104, 142), (38, 130, 142),
           (31, 158, 137), (53, 183, 121), (110, 206, 88), (253, 231, 37)]
WHITE, BLACK, EMPTY, RED = (255, 255, 255), (0, 0, 0), (205, 205, 205), (230, 20, 20)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    low = min(int(fraction), len(VIRIDIS) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.dot(x, y, rgb)

    def outline(self, x0, y0, x1, y1, rgb, dash=0):
        edge = [(x, y0) for x in range(x0, x1 + 1)] + [(x1, y) for y in range(y0, y1 + 1)] \
            + [(x, y1) for x in range(x1, x0 - 1, -1)] + [(x0, y) for y in range(y1, y0 - 1, -1)]
        for step, (x, y) in enumerate(edge):
            self.dot(x, y, rgb if not dash or (step // dash) % 2 == 0 else WHITE)

    def text(self, x, y, string, rgb=BLACK, scale=2):
        for char in string:
            rows = FONT.get(char, FONT.get(char.upper(), FONT[" "])).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_panel(canvas, left, top, width, die, result, srams, keepout, bin_size, scale_top):
    x0, y0, x1, y1 = die
    pixel = width / (x1 - x0)
    height = round((y1 - y0) * pixel)

    def to_pixel(x, y):
        return round(left + (x - x0) * pixel), round(top + (y1 - y) * pixel)

    # Binned drop
    bins = result["bins"]
    columns = [int((x0 + (column + 0.5) / pixel) // bin_size) for column in range(width)]
    for row in range(height):
        bin_row = int((y1 - (row + 0.5) / pixel) // bin_size)
        line = bytearray()
        for bin_column in columns:
            drop = bins.get((bin_column, bin_row))
            line += bytes(EMPTY if drop is None else colour(drop / scale_top))
        offset = ((top + row) * canvas.width + left) * 3
        canvas.pixels[offset:offset + len(line)] = line

    # SRAMs at the drop of their own node
    for name, _, (sx0, sy0, sx1, sy1) in srams:
        px0, py1 = to_pixel(sx0, sy0)
        px1, py0 = to_pixel(sx1, sy1)
        drop = result["sram"].get(name)
        canvas.fill(px0, py0, px1, py1, EMPTY if drop is None else colour(drop / scale_top))
        canvas.outline(px0, py0, px1 - 1, py1 - 1, WHITE)
        canvas.outline(px0 + 1, py0 + 1, px1 - 2, py1 - 2, WHITE)

    # Keep-out
    for kx0, ky0, kx1, ky1 in keepout:
        px0, py1 = to_pixel(kx0, ky0)
        px1, py0 = to_pixel(kx1, ky1)
        canvas.outline(px0, py0, px1, py1, BLACK, dash=4)
        canvas.outline(px0 + 1, py0 + 1, px1 - 1, py1 - 1, BLACK, dash=4)

    # Bumps and worst point
    for x, y, _, _ in result["sources"]:
        px, py = to_pixel(x, y)
        canvas.fill(px - 3, py - 3, px + 4, py + 4, WHITE)
        canvas.outline(px - 4, py - 4, px + 4, py + 4, BLACK)
    _, _, x, y = result["worst"]
    px, py = to_pixel(x, y)
    for step in range(-7, 8):
        for thick in (-1, 0, 1):
            canvas.dot(px + step, py + step + thick, RED)
            canvas.dot(px + step, py - step + thick, RED)
    canvas.outline(left - 1, top - 1, left + width, top + height, BLACK)
    return height


def scale_tops(loads):
    """Top of each net's colour scale, its worst drop over the loads up to whole mV."""
    return {net: max(math.ceil(max(data["nets"][net]["worst"][0] for data in loads.values())), 1) for net in NETS}


def draw_map(path, die, loads, srams, keepout, bin_size, limit_mv):
    tops = scale_tops(loads)
    width, margin, gap, label = 1000, 12, 16, 22
    panel = (width - 2 * margin - gap) // 2
    panel_height = round(panel * (die[3] - die[1]) / (die[2] - die[0]))
    height = margin + len(loads) * (label + panel_height + gap) + 110
    canvas = Canvas(width, height)

    top = margin
    for load, data in loads.items():
        for column, net in enumerate(NETS):
            left = margin + column * (panel + gap)
            result = data["nets"][net]
            drop = result["worst"][0]
            canvas.text(left, top, f"{load.upper()} {net}  WORST {drop:.1f} mV, {result['percent']:.2f}%")
            draw_panel(canvas, left, top + label, panel, die, result, srams, keepout, bin_size, tops[net])
        top += label + panel_height + gap

    # Colour bars
    bar_height = 16
    for column, net in enumerate(NETS):
        left = margin + column * (panel + gap) + 20
        bar = panel - 60
        scale = tops[net]
        canvas.text(left - 20, top, f"{net} DROP, mV" + (f"  (LIMIT {limit_mv:.1f})" if limit_mv > scale else ""))
        bar_top = top + 20
        for x in range(bar):
            canvas.fill(left + x, bar_top, left + x + 1, bar_top + bar_height, colour(x / (bar - 1)))
        canvas.outline(left - 1, bar_top - 1, left + bar, bar_top + bar_height, BLACK)
        step = 1 if scale <= 8 else 2 if scale <= 20 else 5
        for value in range(0, int(scale) + 1, step):
            x = left + round(value / scale * (bar - 1))
            canvas.fill(x, bar_top + bar_height, x + 1, bar_top + bar_height + 5, BLACK)
            canvas.text(x - 6 * len(str(value)) + 1, bar_top + bar_height + 8, str(value))
        if limit_mv <= scale:
            x = left + round(limit_mv / scale * (bar - 1))
            canvas.fill(x - 1, bar_top - 6, x + 2, bar_top + bar_height + 5, RED)

    # Legend
    top += bar_height + 64
    x = margin
    canvas.fill(x + 1, top + 3, x + 8, top + 10, WHITE)
    canvas.outline(x, top + 2, x + 8, top + 10, BLACK)
    x = canvas.text(x + 14, top, "BUMP OF THE NET") + 24
    canvas.outline(x, top, x + 20, top + 12, (120, 120, 120))
    canvas.outline(x + 1, top + 1, x + 19, top + 11, WHITE)
    x = canvas.text(x + 26, top, "SRAM") + 24
    canvas.outline(x, top, x + 20, top + 12, BLACK, dash=4)
    x = canvas.text(x + 26, top, "KEEP-OUT") + 24
    for step in range(-6, 7):
        canvas.dot(x + 6 + step, top + 6 + step, RED)
        canvas.dot(x + 6 + step, top + 6 - step, RED)
    x = canvas.text(x + 18, top, "WORST POINT") + 24
    canvas.fill(x, top, x + 20, top + 12, EMPTY)
    canvas.text(x + 26, top, "NO CELL")
    canvas.png(path)
    return tops


# Report

def table(headings, rows):
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def literal(name):
    return f"``{name}``"


def spaced(values):
    return ", ".join(f"{value:g}" for value in values)


def sram_note(loads):
    """Which SRAM powers each load was solved with, when they differ."""
    sets = {tuple(sorted(data["sram_mw"].items())) for data in loads.values()}
    if len(sets) == 1:
        return "Each SRAM takes the power that the specification assumes. "
    first = next(iter(loads.values()))["sram_mw"]
    others = [name for name, data in loads.items() if data["sram_mw"] != first]
    return (f"The solve{'' if len(others) == 1 else 's'} named {' and '.join(others)} repeat{'s' if len(others) == 1 else ''} "
            f"the workload with the SRAM powers that sign-off counts, each SRAM view's own power plus the limits' "
            f"entry, where the others take the specification's. ")


def write_report(path, picture, options, def_sha, die, masters, loads, srams, sram_mw, keepout, tops):
    supply = next(iter(loads.values()))["supply"]
    limit_mv = options.limit / 100 * supply * 1e3
    first = next(iter(loads.values()))["nets"]
    columns = sorted({point[0] for result in first.values() for point in result["sources"]})
    pitch = min((b - a for a, b in zip(columns, columns[1:])), default=0.0)
    out = [f".. Generated by tests/bist_power/ir_report.py from {options.runs}. Do not edit.", "",
           "IR drop of dhe", "==============", ""]

    out += [f"dhe draws its supply from bumps on the M9 straps on a {pitch:g} um grid, over a "
            f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um die. Every column and every row of bumps feeds both "
            f"nets (the feed points are listed below). "
            f"We solve the static IR drop of each net at the slow corner, with the activity of a simulation "
            f"of the routed netlist, for the two loads of the specification: the workload (full-rate encoding) "
            f"and BIST (March C- on all ten SRAMs). " + sram_note(loads) +
            f"The limit is {options.limit:g}% of {supply:g} V, {limit_mv:.1f} mV, on each net.", "",
           f"The figures come from the layout whose DEF has sha256 ``{def_sha[:16]}``, and from the solves in "
           f"{', '.join(literal(data['ir']) for data in loads.values())}, written by ``make check-ir-drop``. "
           f"The SRAM powers are assumptions and the SRAM views are typical only, "
           f"so every figure here is an estimate.", ""]

    # Summary
    out += ["Worst drop", "----------", ""]
    rows = []
    for load, data in loads.items():
        for net, result in data["nets"].items():
            drop, name, x, y = result["worst"]
            rows.append([load, net, len(result["sources"]), f"{drop:.2f}", f"{result['percent']:.2f}",
                         result["verdict"], f"{x:.2f}, {y:.2f}", literal(name), masters[name]])
    out += [table(["Load", "Net", "Bumps", "mV", f"% of {supply:g} V", "Verdict", "At (x, y um)", "Instance", "Cell"],
                  rows)]
    kinds = sorted({kind for data in loads.values() for result in data["nets"].values()
                    if (kind := classify(result["worst"][1], masters[result["worst"][1]]))})
    if kinds:
        out += [f"The worst point of a net is taken over every instance, so it can fall on a "
                f"{', '.join(kinds)} cell, whose node shares the rail with the cells beside it.", ""]
    else:
        out += ["The worst point of a net is taken over every instance, fillers, decaps, taps and edge cells "
                "included, and in every case here it is a logic cell or an SRAM.", ""]

    # Map
    out += [f".. figure:: {picture}", "   :width: 100%", "",
            f"   Worst drop in every {options.bin:g} um square of the die for each load (rows) and net "
            f"(columns). Each net has a colour scale of its own, from 0 (dark) to "
            f"{' and '.join(f'{tops[net]:g} mV for {net}' for net in NETS)} (yellow), "
            + ("which is below the limit of {:.1f} mV. ".format(limit_mv) if max(tops.values()) < limit_mv
               else "and a red tick on a bar marks the limit of {:.1f} mV. ".format(limit_mv))
            + "Each SRAM is filled with the drop of its own node. White squares are the net's bumps, the "
            "dashed square is the keep-out, the red cross is the worst point and grey squares hold no cell.", ""]

    # Power
    out += ["Power", "-----", "",
            "The SRAMs' Liberty power is a placeholder, so the solver gives every SRAM a figure of its own "
            "in its place and takes the rest from the power of the simulated window. The solver's own total "
            "agrees with this sum to the three figures it writes.", ""]
    rows = []
    for load, data in loads.items():
        power = data["power"]
        window = power["window"]
        rows.append([load, f"{(window[1] - window[0]) / 1e6:.2f}" if window else "-", f"{power['Total']:.2f}",
                     f"{power['Macro']:.2f}", f"{power['logic']:.2f}", f"{power['srams']:.2f}",
                     f"{power['solver']:.2f}", f"{float(power['solver_written']) * 1e3:.1f}"])
    out += [table(["Load", "Window (us)", "Power report", "SRAMs in it", "Rest", "SRAMs as solved",
                   "Solved", "Solver wrote"], rows)]
    out += ["All powers are in mW. The power report of the window holds the SRAMs at their Liberty "
            "placeholder, and *Solved* is the rest plus the SRAMs at the figures below (mW each):", ""]
    counts = {}
    for _, master, _ in srams:
        counts[master] = counts.get(master, 0) + 1
    out += [table(["SRAM", "Instances"] + list(loads),
                  [[master, count] + [f"{data['sram_mw'][master]:.3g}" for data in loads.values()]
                   for master, count in sorted(counts.items())])]

    # Feed points
    out += ["Feed points", "-----------", "",
            "Each bump feeds its net as a square of the M9 strap's width at the bump's centre. The feed "
            "points are the same for every load:", ""]
    rows = []
    for net, result in first.items():
        sources = result["sources"]
        rows.append([net, len(sources), spaced(sorted({point[0] for point in sources})),
                     spaced(sorted({point[1] for point in sources})), f"{sources[0][2]:g}", f"{sources[0][3]:g}"])
    out += [table(["Net", "Bumps", "Columns, x (um)", "Rows, y (um)", "Square (um)", "Volts"], rows)]
    for load, data in loads.items():
        for net in NETS:
            if data["nets"][net]["sources"] != first[net]["sources"]:
                out += [f"Note that the {load} run was fed at other {net} points than the table shows.", ""]

    # Worst cells
    out += ["Worst cells", "-----------", "",
            f"The {options.top} worst instances of each load and net follow, leaving out fillers, decaps, taps "
            "and edge cells, which carry little or no current of their own.", ""]
    for load, data in loads.items():
        for net, result in data["nets"].items():
            out += [f"**{load}, {net}**", ""]
            out += [table(["", "Instance", "Cell", "mV", "At (x, y um)"],
                          [[rank, literal(name), masters[name], f"{drop:.2f}", f"{x:.2f}, {y:.2f}"]
                           for rank, (drop, name, x, y) in enumerate(result["cells"], 1)])]

    # Inputs
    out += ["Inputs", "------", "",
            f"Layout: ``{os.path.normpath(options.def_file)}``, sha256 ``{def_sha}``, "
            f"keep-out {', '.join(f'({k[0]:g}, {k[1]:g}) to ({k[2]:g}, {k[3]:g}) um' for k in keepout[:1])}.", ""]
    for load, data in loads.items():
        folder, ir = data["folder"], data["ir"]
        out += [f"{load}: ``{folder}/power.txt``, ``{ir}/report.txt``, ``{ir}/log.txt`` and "
                f"``{ir}/{{VDD,VSS}}.voltage.csv`` with ``.sources``.", ""]
    Path(path).write_text("\n".join(out).rstrip() + "\n")


def read_pairs(text):
    pairs = text.split()
    if not pairs or len(pairs) % 2:
        raise InputError(f"'{text}': SRAM cell and mW pairs expected")
    try:
        return {pairs[index]: float(pairs[index + 1]) for index in range(0, len(pairs), 2)}
    except ValueError:
        raise InputError(f"'{text}': unreadable mW") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, help="folder of the power runs, one subfolder a load")
    parser.add_argument("--loads", nargs="+", default=["workload", "bist"],
                        help="NAME (the solve in NAME/ir) or NAME=RUN/DIR (the solve in RUN/DIR)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the layout")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of an SRAM, once a file")
    parser.add_argument("--sram-mw", required=True, help="SRAM cell and mW pairs, as SRAM_IR_MW")
    parser.add_argument("--sram-mw-of", nargs=2, action="append", default=[], metavar=("NAME", "PAIRS"),
                        help="other SRAM cell and mW pairs for the load NAME")
    parser.add_argument("--limit", type=float, required=True, help="IR drop limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="square of the map in um")
    parser.add_argument("--top", type=int, default=10, help="worst cells listed for each load and net")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--png", type=Path, required=True)
    options = parser.parse_args()

    try:
        sram_mw = read_pairs(options.sram_mw)
        load_names = [load.partition("=")[0] for load in options.loads]
        sram_mw_of = {}
        for name, pairs in options.sram_mw_of:
            if name not in load_names:
                raise InputError(f"--sram-mw-of {name}: no such load")
            sram_mw_of[name] = read_pairs(pairs)
            if set(sram_mw_of[name]) != set(sram_mw):
                raise InputError(f"--sram-mw-of {name}: other SRAMs than --sram-mw")

        def_sha = sha256(need_file(options.def_file))
        die, masters, placements, keepout = read_def(options.def_file)
        srams = sram_outlines(placements, masters, read_macro_sizes(options.lef), sram_mw)
        if not srams:
            raise InputError(f"{options.def_file}: none of the SRAMs of --sram-mw is placed")
        loads = {}
        for load, name in zip(options.loads, load_names):
            loads[name] = read_load(options.runs, load, masters, srams, sram_mw_of.get(name, sram_mw),
                                    options.limit, options.bin, options.top)
    except InputError as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1

    supply = next(iter(loads.values()))["supply"]
    options.rst.parent.mkdir(parents=True, exist_ok=True)
    options.png.parent.mkdir(parents=True, exist_ok=True)
    tops = draw_map(options.png, die, loads, srams, keepout, options.bin, options.limit / 100 * supply * 1e3)
    picture = os.path.relpath(options.png, options.rst.parent)
    write_report(options.rst, picture, options, def_sha, die, masters, loads, srams, sram_mw, keepout, tops)

    for load, data in loads.items():
        for net, result in data["nets"].items():
            drop, name, x, y = result["worst"]
            print(f"{result['verdict']}  {load} {net}: worst drop {drop:.2f} mV, {result['percent']:.2f}% of "
                  f"{supply:g} V (at most {options.limit:g}%), at ({x:.2f}, {y:.2f}) um in {name}")
    print(f"wrote {options.rst} and {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
