#!/usr/bin/env python3
"""Holds the scan description of the hand-off views to the stitch's chain table and to the shift simulation."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from chain_table import CHAINS, read_chains  # noqa: E402

SEEN = re.compile(r"CHAIN (\d+) LENGTH (\d+|none) INVERSION (\d+|none)")
DONE = re.compile(r"SHIFT DONE (\d+) cycles$")
ROW_FIELDS = 10


class Broken(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    """Rows of the cell table by chain: (kind, cell, clock, parity_in, parity_out)."""
    chains = {}
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0][:4] != ["chain", "element", "bit", "kind"]:
        raise Broken(f"{path}: no heading row")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != ROW_FIELDS or row[3] not in ("scan_in", "flop", "latch", "scan_out"):
            raise Broken(f"{path}: row {number} is not a row of the table: {','.join(row)}")
        chain = chains.setdefault(int(row[0]), [])
        if int(row[1]) != len(chain):
            raise Broken(f"{path}: row {number} is element {row[1]}, expected {len(chain)}")
        chain.append((row[3], row[4], row[6], int(row[8]), int(row[9])))
    return chains


def read_stil(path):
    """Scan structures by chain: length, ports, inversion and each cell's parity from its marks."""
    text = path.read_text()
    chains = {}
    for match in re.finditer(r'ScanChain "chain_(\d+)" \{(.*?)\n  \}', text, re.S):
        body = match[2]
        fields = {}
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
            found = re.search(rf"{key} \"?([^\";]+)\"?;", body)
            fields[key] = found[1] if found else None
        cells = re.search(r"ScanCells(.*?);", body, re.S)
        parity = 0
        parities = []
        for mark, name in re.findall(r'(!?)\s*"([^"]+)"', cells[1] if cells else ""):
            parity ^= mark == "!"
            parities.append((name, parity))
        fields["cells"] = parities
        chains[int(match[1])] = fields
    if not chains:
        raise Broken(f"{path}: no ScanChain")
    return chains


def read_scanchains(path):
    """SCANCHAINS of a DEF by chain: start pin, elements with their BITS, stop pin."""
    chains = {}
    section = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("SCANCHAINS "):
                inside = True
            elif line.startswith("END SCANCHAINS"):
                break
            elif inside:
                section.append(line)
    if not inside:
        raise Broken(f"{path}: no SCANCHAINS section")
    for entry in " ".join(section).split(";"):
        name = re.search(r"- chain_(\d+)", entry)
        if name is None:
            if entry.strip():
                raise Broken(f"{path}: a scan chain without a chain_N name: {entry.strip()[:60]}")
            continue
        start = re.search(r"\+ START PIN (\S+)", entry)
        stop = re.search(r"\+ STOP PIN (\S+)", entry)
        ordered = re.search(r"\+ ORDERED(.*?)(?=\+ [A-Z]|$)", entry, re.S)
        elements = []
        text = re.sub(r"\( (IN|OUT) \S+ \)", "", ordered[1] if ordered else "")
        for cell, bits in re.findall(r"(\S+)(?:\s*\( BITS (\d+) \))?", text):
            elements.append((plain(cell), bits))
        chains[int(name[1])] = {"start": start[1] if start else None, "stop": stop[1] if stop else None,
                                "elements": elements}
    return chains


def read_log(path):
    seen = {}
    done = False
    for line in path.read_text(errors="replace").splitlines():
        if match := SEEN.search(line):
            seen[int(match[1])] = (match[2], match[3])
        elif DONE.search(line):
            done = True
    if not done:
        raise Broken(f"{path}: the shift simulation did not finish (no SHIFT DONE)")
    return seen


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return f"element {index}: {a} against {b}"
    return f"{len(left)} against {len(right)} elements"


def check_chain(index, rows, stitched, stil, fragment, readback, seen):
    problems = []
    flops = [row for row in rows if row[0] == "flop"]
    latches = [row for row in rows if row[0] == "latch"]
    if not rows or rows[0][:2] != ("scan_in", f"scan_in[{index}]") or rows[-1][:2] != ("scan_out", f"scan_out[{index}]"):
        problems.append("table: the chain does not run from its scan_in to its scan_out")
        return problems
    parity = rows[-1][3]

    # Chain table of the stitch
    listed = [(plain(flop.cell), flop.clock, flop.parity) for flop in stitched.flops]
    described = [(cell, clock, parity_in) for kind, cell, clock, parity_in, parity_out in flops]
    if listed != described:
        problems.append(f"flops differ from the stitch's table at {first_difference(described, listed)}")
    where = []
    count = 0
    for kind, cell, clock, parity_in, parity_out in rows[1:-1]:
        if kind == "latch":
            where.append((count, cell, clock))
        count += kind == "flop"
    listed_latches = [(position, plain(name), launch) for position, name, launch, capture in stitched.latches]
    if where != listed_latches:
        problems.append(f"lockup latches {where} against the stitch's {listed_latches}")
    if parity != stitched.parity:
        problems.append(f"scan_out parity {parity} against the stitch's {stitched.parity}")
    for kind, cell, clock, parity_in, parity_out in rows[1:-1]:
        if parity_in ^ parity_out != parity:
            problems.append(f"{cell}: parities {parity_in} and {parity_out} do not add up to {parity}")
            break

    # Shift simulation
    length, inversion = seen.get(index, ("none", "none"))
    if length == "none":
        problems.append("the shift simulation found no length for the chain")
    elif int(length) != len(flops) or int(inversion) != parity:
        problems.append(f"{len(flops)} flops and parity {parity}, the shift simulation saw {length} cycles "
                        f"and inversion {inversion}")

    # STIL
    structure = stil.get(index)
    if structure is None:
        problems.append("STIL: no ScanChain")
    else:
        if structure["ScanLength"] != str(len(flops)):
            problems.append(f"STIL: ScanLength {structure['ScanLength']}, {len(flops)} flops")
        if structure["ScanInversion"] != str(parity):
            problems.append(f"STIL: ScanInversion {structure['ScanInversion']}, parity {parity}")
        if structure["ScanIn"] != f"scan_in[{index}]" or structure["ScanOut"] != f"scan_out[{index}]":
            problems.append(f"STIL: ports {structure['ScanIn']} and {structure['ScanOut']}")
        cells = [(cell, parity_in) for kind, cell, clock, parity_in, parity_out in flops]
        if structure["cells"] != cells:
            problems.append(f"STIL: ScanCells differ at {first_difference(structure['cells'], cells)}")

    # DEF SCANCHAINS, as written and as the layout tool read it back
    elements = [(cell, "0" if kind == "latch" else "") for kind, cell, clock, parity_in, parity_out in rows[1:-1]]
    for label, chains in (("DEF", fragment), ("DEF read back", readback)):
        if chains is None:
            continue
        entry = chains.get(index)
        if entry is None:
            problems.append(f"{label}: no chain_{index}")
            continue
        if entry["start"] != f"scan_in[{index}]" or entry["stop"] != f"scan_out[{index}]":
            problems.append(f"{label}: START {entry['start']} and STOP {entry['stop']}")
        names = [cell for cell, bits in entry["elements"]]
        if names != [cell for cell, bits in elements]:
            problems.append(f"{label}: ORDERED differs at {first_difference(names, [cell for cell, bits in elements])}")
        elif label == "DEF" and entry["elements"] != elements:
            problems.append(f"{label}: BITS 0 does not mark exactly the {len(latches)} lockup latches")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder with dhe_scan_cells.csv, dhe_scan.stil and dhe_scan.def")
    parser.add_argument("--chains", type=Path, required=True, help="chain table of the scan stitch")
    parser.add_argument("--log", type=Path, required=True, help="log of the scan shift simulation")
    parser.add_argument("--readback", type=Path, help="DEF that the layout tool wrote after reading dhe_scan.def")
    options = parser.parse_args()

    try:
        table = read_table(options.views / "dhe_scan_cells.csv")
        stil = read_stil(options.views / "dhe_scan.stil")
        fragment = read_scanchains(options.views / "dhe_scan.def")
        readback = read_scanchains(options.readback) if options.readback else None
        seen = read_log(options.log)
    except (Broken, OSError, ValueError) as error:
        print(f"FAIL  description: {error}")
        return 1
    stitched = read_chains(options.chains)

    failures = 0
    extra = sorted(index for index in set(table) | set(stil) | set(fragment) if index not in range(CHAINS))
    if extra:
        print(f"FAIL  description: chains {extra} beyond the {CHAINS} of dhe")
        failures += 1
    for index in range(CHAINS):
        problems = check_chain(index, table.get(index, []), stitched[index], stil, fragment, readback, seen)
        if problems:
            failures += 1
            print(f"FAIL  chain {index}: " + "; ".join(problems))
        else:
            rows = table[index]
            flops = sum(row[0] == "flop" for row in rows)
            latches = sum(row[0] == "latch" for row in rows)
            print(f"PASS  chain {index}: {flops} flops, parity {rows[-1][3]}"
                  + (f", {latches} lockup latches" if latches else ""))
    print(f"{CHAINS - failures} passed, {failures} failed: table, STIL and DEF"
          + (" (read back)" if readback else "") + " against the stitch's chain table and the shift simulation")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
