#!/usr/bin/env python3
"""Bad cases of read_views.py: copies of the TAP and scan descriptions spoiled in ways that it must fail.

wrong: the BIST_STATUS opcode of the BSDL changed from the RTL's, chain 3's ScanIn pointed at a signal
that the STIL never declares (its parser passes that), and chain 5's ScanLength one short.
syntax: a semicolon dropped from the BSDL, and a ScanLength without its number in the STIL.
missing: the STIL and the cell table without the BSDL.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    new, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        sys.exit(f"break_readers: {what} not found")
    return new


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("views", type=Path)
    options.add_argument("out", type=Path)
    options = options.parse_args()

    bsdl = (options.views / "dhe.bsdl").read_text()
    stil = (options.views / "dhe_scan.stil").read_text()
    for case in ("wrong", "syntax"):
        folder = options.out / case
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(options.views / "dhe_scan_cells.csv", folder)
        if case == "wrong":
            new_bsdl = replace_once(bsdl, r'"BIST_STATUS \((\d{4})\)', '"BIST_STATUS (1100)', "BIST_STATUS opcode")
            new_stil = replace_once(stil, r'ScanIn "scan_in\[3\]";', 'ScanIn "scan_in[30]";', "ScanIn of chain 3")
            chain = re.search(r'ScanChain "chain_5" \{\s*ScanLength (\d+);', new_stil)
            if chain is None:
                sys.exit("break_readers: ScanLength of chain 5 not found")
            new_stil = (new_stil[:chain.start(1)] + str(int(chain[1]) - 1) + new_stil[chain.end(1):])
        else:
            new_bsdl = replace_once(bsdl, r"(attribute INSTRUCTION_LENGTH of dhe : entity is 4);", r"\1",
                                    "INSTRUCTION_LENGTH")
            new_stil = replace_once(stil, r"ScanLength \d+;", "ScanLength ;", "a ScanLength")
        (folder / "dhe.bsdl").write_text(new_bsdl)
        (folder / "dhe_scan.stil").write_text(new_stil)
    folder = options.out / "missing"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "dhe.bsdl").unlink(missing_ok=True)
    for name in ("dhe_scan.stil", "dhe_scan_cells.csv"):
        shutil.copy(options.views / name, folder)
    print(f"break_readers: spoiled descriptions written to {options.out}/wrong, syntax and missing")


if __name__ == "__main__":
    main()
