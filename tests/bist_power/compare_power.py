#!/usr/bin/env python3
"""Passes when BIST on all ten SRAMs draws less power than the workload, from two power reports."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
GROUP_LINE = r"^{name}\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[\d.]+%\s*$"
ANNOTATION_LINE = r"^{source}\s+(\d+)\s*$"


class ReportError(Exception):
    pass


def read_report(path, min_annotated):
    """Total and group power in mW, and the annotated share of pins in percent."""
    if not path.is_file():
        raise ReportError(f"{path}: no power report")
    text = path.read_text(errors="replace")

    power = {}
    for name in ("Total",) + GROUPS:
        match = re.search(GROUP_LINE.format(name=name), text, re.M)
        if not match:
            raise ReportError(f"{path}: no {name} line in the power table")
        power[name] = float(match.group(4)) * 1e3
    if power["Total"] <= 0.0:
        raise ReportError(f"{path}: a total power of {power['Total']} mW")

    annotated = re.search(ANNOTATION_LINE.format(source="vcd"), text, re.M)
    unannotated = re.search(ANNOTATION_LINE.format(source="unannotated"), text, re.M)
    if not annotated or not unannotated:
        raise ReportError(f"{path}: no activity annotation counts")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < min_annotated:
        raise ReportError(f"{path}: activity of {share:.1f}% of the pins from the dump, {min_annotated:.0f}% needed")
    return power, int(annotated.group(1)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload", type=Path, help="power report of the workload window")
    parser.add_argument("bist", type=Path, help="power report of the BIST window")
    parser.add_argument("--min-annotated", type=float, default=95.0, metavar="PERCENT",
                        help="share of pins whose activity must come from the dump")
    options = parser.parse_args()

    figures = {}
    for load in ("workload", "bist"):
        try:
            figures[load] = read_report(getattr(options, load), options.min_annotated)
        except ReportError as error:
            print(f"FAIL  {error}")
            return 1

    print(f"{'load':10} {'total':>9} " + " ".join(f"{name.lower():>13}" for name in GROUPS) + "  annotated pins")
    for load, (power, annotated, pins) in figures.items():
        print(f"{load:10} {power['Total']:9.3f} " + " ".join(f"{power[name]:13.3f}" for name in GROUPS)
              + f"  {annotated} of {pins}")
    workload = figures["workload"][0]["Total"]
    bist = figures["bist"][0]["Total"]
    ratio = bist / workload
    if bist >= workload:
        print(f"FAIL  BIST draws {bist:.3f} mW against the workload's {workload:.3f} mW, ratio {ratio:.3f}")
        return 1
    print(f"PASS  BIST draws {bist:.3f} mW against the workload's {workload:.3f} mW, ratio {ratio:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
