#!/usr/bin/env python3
"""Writes the ECO change list of dhe (eco/cones.py's JSON) as tab-separated records for the layout stages."""

import argparse
import json
import sys

# One record a line, fields parted by tabs, which no cell, net or pin name holds:
#   remove_cell CELL MASTER
#   add_net NET
#   cell NAME MASTER PIN NET PIN NET ...
#   flop NAME MASTER D NET QN NET CLK NET
#   move CELL PIN FROM TO
#   remove_net NET
# A flop's SE and SI are left out, since the logic and scan stages connect them, and its CLK names a
# net of the tree that it is to join.

KEYS = {"cells_added", "nets_added", "flops_added", "pins_moved", "cells_removed", "nets_removed", "summary", "inputs"}


def fail(message):
    sys.exit(f"change list: {message}")


def name(value, what):
    if not isinstance(value, str) or not value.strip() or any(c in value for c in "\t\n"):
        fail(f"{what}: {value!r} is no name")
    return value


def listed(changes, key):
    value = changes.get(key, [])
    if not isinstance(value, list):
        fail(f"{key} is no list")
    return value


def records(changes):
    unknown = set(changes) - KEYS
    if unknown:
        fail(f"unknown keys {sorted(unknown)}")
    lines = []
    for entry in listed(changes, "cells_removed"):
        cell = name(entry.get("name"), "cell to remove")
        lines.append(["remove_cell", cell, name(entry.get("master"), f"master of {cell}")])
    for net in listed(changes, "nets_added"):
        lines.append(["add_net", name(net, "net to add")])
    for entry in listed(changes, "cells_added"):
        cell = name(entry.get("name"), "cell to add")
        pins = entry.get("pins")
        if not isinstance(pins, dict) or not pins:
            fail(f"{cell} has no pins")
        fields = []
        for pin, net in pins.items():
            fields += [name(pin, f"pin of {cell}"), name(net, f"net of {cell}/{pin}")]
        lines.append(["cell", cell, name(entry.get("master"), f"master of {cell}")] + fields)
    for entry in listed(changes, "flops_added"):
        cell = name(entry.get("name"), "flop to add")
        master = name(entry.get("master"), f"master of {cell}")
        pins = entry.get("pins")
        if not master.startswith(("SDFH", "DFFHQN")) or not isinstance(pins, dict):
            fail(f"{cell}: {master} is no rising-edge flop with QN, or it has no pins")
        extra = set(pins) - {"D", "QN", "CLK", "SE", "SI"}
        if extra or not {"D", "QN", "CLK"} <= set(pins):
            fail(f"{cell}: pins {sorted(pins)}, expected D, QN and CLK, and SE and SI at most")
        lines.append(["flop", cell, master] + [field for pin in ("D", "QN", "CLK") for field in (pin, name(pins[pin], f"net of {cell}/{pin}"))])
    for entry in listed(changes, "pins_moved"):
        cell = name(entry.get("cell"), "cell of a moved pin")
        pin = name(entry.get("pin"), f"moved pin of {cell}")
        lines.append(["move", cell, pin, name(entry.get("from"), f"old net of {cell}/{pin}"),
                      name(entry.get("to"), f"new net of {cell}/{pin}")])
    for net in listed(changes, "nets_removed"):
        lines.append(["remove_net", name(net, "net to remove")])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="change list (JSON)")
    arguments = parser.parse_args()
    try:
        with open(arguments.changes) as handle:
            changes = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))
    if not isinstance(changes, dict):
        fail("the top level is no object")
    for fields in records(changes):
        print("\t".join(fields))
    return 0


if __name__ == "__main__":
    sys.exit(main())
