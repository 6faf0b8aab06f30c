#!/usr/bin/env python3
"""Window of a power run, in ps of its dump, from the simulation log of bist_power_tb."""

import argparse
import re
import sys
from pathlib import Path

SRAMS = 10
MIN_CYCLES = 1024

# The bench prints its steady window to 0.1 ns.
ROUNDING_PS = 50

WINDOW = re.compile(r"^WINDOW (\w+) from_ps (\d+) to_ps (\d+) cycles (\d+) tokens (\d+)$", re.M)
ACCESSES = re.compile(r"^WINDOW (\w+) accesses((?: \d+)*)$", re.M)
CHECKED = re.compile(r"^WINDOW bist checked with (\d+) bench errors$", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("load", choices=["workload", "bist"])
    parser.add_argument("log", type=Path)
    options = parser.parse_args()

    if not options.log.is_file():
        fail(f"{options.log}: no simulation log")
    text = options.log.read_text(errors="replace")
    if re.search(r"^ERROR", text, re.M):
        fail(f"{options.log}: the bench reports errors")

    windows = [match for match in WINDOW.finditer(text) if match.group(1) == options.load]
    if len(windows) != 1:
        fail(f"{options.log}: {len(windows)} {options.load} windows, expected one")
    begin, end, cycles, tokens = (int(value) for value in windows[0].group(2, 3, 4, 5))
    if end <= begin or cycles < MIN_CYCLES:
        fail(f"{options.log}: a window of {cycles} cycles from {begin} to {end} ps, at least {MIN_CYCLES} needed")

    if options.load == "workload":
        if not re.search(r"^BENCH PASS$", text, re.M):
            fail(f"{options.log}: the workload run has no BENCH PASS")
        figures = {match.group(1): match.group(2) for match in FIGURE.finditer(text)}
        try:
            steady_from = round(float(figures["steady_from_ns"]) * 1000)
            steady_to = round(float(figures["steady_to_ns"]) * 1000)
        except (KeyError, ValueError):
            fail(f"{options.log}: no steady_from_ns and steady_to_ns figures")
        if begin < steady_from - ROUNDING_PS or end > steady_to + ROUNDING_PS:
            fail(f"{options.log}: window {begin} to {end} ps, outside the bench's steady window of "
                 f"{steady_from} to {steady_to} ps")
        if tokens < cycles - 1:
            fail(f"{options.log}: {tokens} tokens in {cycles} cycles, not at full rate")
    else:
        checked = CHECKED.search(text)
        if not checked or int(checked.group(1)) != 0:
            fail(f"{options.log}: the first BIST run was not checked without errors")
        accesses = [match for match in ACCESSES.finditer(text) if match.group(1) == "bist"]
        counts = [int(value) for value in accesses[0].group(2).split()] if len(accesses) == 1 else []
        if len(counts) != SRAMS or any(count != cycles for count in counts):
            fail(f"{options.log}: SRAM accesses {counts} in a window of {cycles} cycles, "
                 "every SRAM in every cycle expected")

    print(begin, end)


if __name__ == "__main__":
    main()
