#!/usr/bin/env python3
"""Reads the TAP and scan descriptions of dhe with parsers written outside the project, and holds what
they read to the RTL and to the cell table.

The BSDL goes through the grammar of the bsdl-parser package, the STIL through the syntax and the
semantic passes of the Semi-ATE-STIL package (IEEE 1450). Both read the language, not the test
standard's rules: neither asks for the mandatory boundary instructions, and the STIL parser does not
check that a chain's ScanIn and ScanOut are declared scan signals, which this script does on its tree.
A file that is missing, a parse that stops or a field that the parser does not return is a failure.
"""

import argparse
import collections
import collections.abc
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tap_description import INSTRUCTIONS, PORTS, SETUP_BITS, Tap  # noqa: E402

CHAINS = 24
TAP_PORTS = {"tck": "in", "tms": "in", "tdi": "in", "trst_n": "in", "tdo": "out"}

# The BSDL grammar package was written for an older Python, whose collections module held the
# abstract base classes.
for name in ("Mapping", "MutableMapping", "Sequence", "MutableSequence", "Iterable", "Callable"):
    if not hasattr(collections, name):
        setattr(collections, name, getattr(collections.abc, name))


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, what, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")
        self.failures += not passed


def read_bsdl(path):
    import bsdl_parser.bsdl as grammar
    from bsdl_parser.bsdl2json import BsdlSemantics

    parser = grammar.bsdlParser()
    tree = parser.parse(path.read_text(), "bsdl_description", semantics=BsdlSemantics(), parseinfo=False)
    return tree.asjson()


def check_bsdl(report, path, tap):
    try:
        tree = read_bsdl(path)
    except Exception as error:  # any parse failure is a result of the check
        first = str(error).strip().splitlines()
        report.item(False, "bsdl parse", f"{path}: {type(error).__name__} {first[0] if first else ''}")
        return
    report.item(True, "bsdl parse", f"{path} read to its end by the BSDL grammar")

    def field(*keys):
        value = tree
        for key in keys:
            if not isinstance(value, dict) or key not in value or value[key] is None:
                report.item(False, "bsdl field", f"the parser returned no {'.'.join(keys)}")
                return None
            value = value[key]
        return value

    name = field("component_name")
    report.item(name == "dhe", "bsdl entity", f"{name!r}, expected 'dhe'")

    ports = field("logical_port_description")
    if ports is not None:
        read = {}
        for entry in ports:
            dimension = entry.get("port_dimension")
            if dimension == "bit":
                width = 1
            elif isinstance(dimension, dict) and "bit_vector" in dimension:
                low, _, high = dimension["bit_vector"]
                width = int(high) - int(low) + 1
            else:
                width = None
            for port in entry.get("identifier_list", []):
                read[port] = (entry.get("pin_type"), width)
        expected = {port: (kind, 1) for port, kind in TAP_PORTS.items()}
        expected.update({port: ("linkage", width) for port, _, width in PORTS})
        wrong = sorted(port for port in expected.keys() | read.keys() if read.get(port) != expected.get(port))
        report.item(not wrong, "bsdl ports",
                    f"{len(read)} read, {len(expected)} expected"
                    + (", differing: " + ", ".join(f"{port} {read.get(port)} against {expected.get(port)}"
                                                   for port in wrong) if wrong else ", all equal in kind and width"))

    mapped = field("device_package_pin_mappings")
    if mapped is not None:
        pins = sorted(entry["port_name"] for mapping in mapped for entry in mapping.get("pin_map", []))
        report.item(pins == sorted(TAP_PORTS), "bsdl pin map", f"{', '.join(pins)}")

    scan = field("scan_port_identification")
    if scan is not None:
        kinds = sorted(key for entry in scan for key in entry)
        wanted = sorted(["tap_scan_in", "tap_scan_mode", "tap_scan_out", "tap_scan_reset", "tap_scan_clock"])
        report.item(kinds == wanted, "bsdl tap signals", ", ".join(kinds))

    length = field("instruction_register_description", "instruction_length")
    report.item(length == "4", "bsdl instruction length", f"{length}, 4 in the RTL")
    opcodes = field("instruction_register_description", "instruction_opcodes")
    if opcodes is not None:
        read = {entry["instruction_name"]: sorted(entry["opcode_list"]) for entry in opcodes}
        expected = {name: [tap.codes[name]] for name in INSTRUCTIONS}
        expected["BYPASS"] = sorted(tap.bypass)
        wrong = sorted(name for name in expected.keys() | read.keys() if read.get(name) != expected.get(name))
        report.item(not wrong, "bsdl opcodes",
                    ", ".join(f"{name} {' '.join(read.get(name, []))}" for name in sorted(read))
                    + (f"; differing from the RTL: {', '.join(wrong)}" if wrong else "; all as in the RTL"))
    capture = field("instruction_register_description", "instruction_capture")
    report.item(capture == [tap.capture], "bsdl instruction capture", f"{capture}, {tap.capture} in the RTL")

    idcode = field("optional_register_description", "idcode_register")
    if idcode is not None:
        value = int("".join(idcode), 2) if all(set(part) <= {"0", "1"} for part in idcode) else None
        report.item(value == tap.idcode, "bsdl idcode",
                    (f"{value:08X}" if value is not None else f"{idcode}") + f", {tap.idcode:08X} in the RTL")

    access = field("register_access_description")
    if access is not None:
        read = {}
        for entry in access:
            register = entry["register"]
            for instruction in entry.get("instruction_capture_list", []):
                read[instruction["instruction_name"]] = (register["reg_name"], int(register["reg_length"]))
        expected = {name: (name, tap.lengths[name]) for name in ("BIST_RUN", "BIST_STATUS", "TEST_SETUP")}
        report.item(read == expected, "bsdl register access",
                    ", ".join(f"{name} {length}" for name, (_, length) in sorted(read.items()))
                    + f"; RTL: BIST_RUN 1, BIST_STATUS {tap.status_bits}, TEST_SETUP {SETUP_BITS}")

    boundary = field("boundary_scan_register_description", "fixed_boundary_stmts", "boundary_length")
    report.item(boundary == "0", "bsdl boundary length", f"{boundary}, none in the block")


def read_stil(path):
    from Semi_ATE.STIL.parsers.STILParser import STILParser

    parser = STILParser(str(path))
    tree = parser.parse_syntax()
    if tree is None:
        return None, f"syntax error at line {parser.err_line}, column {parser.err_col}"
    parser.parse_semantic()
    if not parser.is_parsing_done:
        return None, f"semantic error at line {parser.err_line}, column {parser.err_col}"
    return tree, None


def tokens(tree):
    return [str(child) for child in tree.children if not hasattr(child, "data")]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def check_stil(report, path, table):
    try:
        tree, error = read_stil(path)
    except Exception as failure:  # a crash of the parser is a result of the check
        tree, error = None, f"{type(failure).__name__} {failure}"
    if tree is None:
        report.item(False, "stil parse", f"{path}: {error}")
        return
    report.item(True, "stil parse", f"{path} through the syntax and semantic passes")

    declared = {"ScanIn": set(), "ScanOut": set()}
    for signal in tree.find_data("b_signals__signals_list"):
        names = [unquote(text) for text in tokens(signal) if text.startswith('"')]
        for kind, rule in (("ScanIn", "b_signals__scan_in"), ("ScanOut", "b_signals__scan_out")):
            if names and any(True for _ in signal.find_data(rule)):
                declared[kind].add(names[0])
    chains = {}
    for chain in tree.find_data("b_scan_structures__scan_chains"):
        name = None
        items = {}
        cells = []
        for child in chain.children:
            if not hasattr(child, "data"):
                continue
            if child.data == "b_scan_structures__scan_chain_name":
                name = unquote(tokens(child)[0])
        for rule, key in (("b_scan_structures__scan_length", "length"), ("b_scan_structures__scan_in", "in"),
                          ("b_scan_structures__scan_out", "out")):
            for item in chain.find_data(rule):
                items[key] = unquote(tokens(item)[-1])
        for block in chain.find_data("b_scan_structures__none_block_scan_cells"):
            cells += [unquote(text) for text in tokens(block) if text.startswith('"')]
        chains[name] = (items, cells)

    report.item(len(declared["ScanIn"]) == CHAINS and len(declared["ScanOut"]) == CHAINS, "stil scan signals",
                f"{len(declared['ScanIn'])} ScanIn and {len(declared['ScanOut'])} ScanOut signals, {CHAINS} expected")
    report.item(sorted(chains) == sorted(f"chain_{index}" for index in range(CHAINS)), "stil chains",
                f"{len(chains)} ScanChain blocks, {CHAINS} expected")
    wrong = []
    flops = 0
    for index in range(CHAINS):
        items, cells = chains.get(f"chain_{index}", ({}, []))
        expected_cells = table.get(index, [])
        flops += len(cells)
        problems = []
        if items.get("in") not in declared["ScanIn"] or items.get("in") != f"scan_in[{index}]":
            problems.append(f"ScanIn {items.get('in')}")
        if items.get("out") not in declared["ScanOut"] or items.get("out") != f"scan_out[{index}]":
            problems.append(f"ScanOut {items.get('out')}")
        if items.get("length") != str(len(cells)) or len(cells) != len(expected_cells):
            problems.append(f"ScanLength {items.get('length')} with {len(cells)} cells, "
                            f"{len(expected_cells)} flops in the cell table")
        elif cells != expected_cells:
            first = next(position for position, (a, b) in enumerate(zip(cells, expected_cells)) if a != b)
            problems.append(f"cell {first} is {cells[first]}, {expected_cells[first]} in the cell table")
        if problems:
            wrong.append(f"chain_{index}: " + "; ".join(problems))
    report.item(not wrong, "stil chain contents",
                "; ".join(wrong) if wrong else
                f"{flops} cells in {CHAINS} chains, each with its declared ScanIn and ScanOut, a ScanLength equal "
                "to its cells, and the cells in the cell table's order")


def read_table(path):
    chains = {}
    with path.open() as file:
        rows = csv.DictReader(line for line in file if not line.startswith("#"))
        for row in rows:
            if row["kind"] == "flop":
                chains.setdefault(int(row["chain"]), []).append(row["cell"])
    return chains


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("views", type=Path, help="folder with dhe.bsdl, dhe_scan.stil and dhe_scan_cells.csv")
    options.add_argument("--tap", type=Path, default=Path("rtl/dhe_tap.sv"))
    options.add_argument("--package", type=Path, default=Path("rtl/dhe_pkg.sv"))
    options = options.parse_args()

    report = Report()
    tap = Tap(options.tap, options.package)
    for name in ("dhe.bsdl", "dhe_scan.stil", "dhe_scan_cells.csv"):
        if not (options.views / name).is_file():
            report.item(False, "file", f"{options.views / name} is missing")
    if report.failures:
        sys.exit(1)
    check_bsdl(report, options.views / "dhe.bsdl", tap)
    table = read_table(options.views / "dhe_scan_cells.csv")
    if sum(len(cells) for cells in table.values()) == 0:
        report.item(False, "cell table", "no flop read")
    check_stil(report, options.views / "dhe_scan.stil", table)
    print(f"read_views: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
